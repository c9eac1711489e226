# Trial script of run cts_far_leaves (runs/cts_far_leaves.rst), run as
#   FLOW_ROOT=$PWD TRIAL_DB=build/flow/cts.odb FLOW_DIR=/tmp openroad -exit runs/cts_far_leaves.tcl
# from the checkout root, where it sources flow/setup.tcl, flow/trunk.tcl and flow/held_enables.tcl; not part of the flow.
# Trial: clock buffers with loads far from them, mended on the tree stage's database: a buffer whose every load is
# far moves to their centroid; otherwise a copy fed from its input net takes the far loads that lie nearer to it
# than to the buffer. Measured with the trunk measures on placement estimates before and after.
set ::flow_corners {slow}
source $::env(FLOW_ROOT)/flow/setup.tcl
source $::env(FLOW_ROOT)/flow/trunk.tcl
read_db $::env(TRIAL_DB)
set ::clock_tree_built 1
read_sdc $flow_root/constraints/func.sdc
set mode func
source $::env(FLOW_ROOT)/flow/held_enables.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {[info exists ::env(REACH)] ? $::env(REACH) : 25.0}]
proc figures {label} {
  estimate_parasitics -placement
  set arrivals [trunk_branch_arrivals]
  set all {}
  dict for {branch entries} $arrivals {
    set values [lmap e $entries {lindex $e 1}]
    set lo [tcl::mathfunc::min {*}$values]; set hi [tcl::mathfunc::max {*}$values]
    puts [format "%s branch %-8s %5d sinks %6.1f to %6.1f skew %5.1f" $label $branch [llength $values] $lo $hi [expr {$hi-$lo}]]
    if {$branch ne "fab"} { lappend all {*}$values }
  }
  set lo [tcl::mathfunc::min {*}$all]; set hi [tcl::mathfunc::max {*}$all]
  puts [format "%s core %6.1f to %6.1f skew %5.1f" $label $lo $hi [expr {$hi-$lo}]]
}
figures before
proc dist {a b} { lassign [$a getLocation] ax ay; lassign [$b getLocation] bx by; return [expr {(abs($ax-$bx)+abs($ay-$by))/double($::dbu)}] }
proc dist_xy {a x y} { lassign [$a getLocation] ax ay; return [expr {(abs($ax-$x)+abs($ay-$y))/double($::dbu)}] }
set moved 0; set copies 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master]} continue
  set out [[$inst findITerm Y] getNet]
  if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} continue
  set in [[$inst findITerm A] getNet]
  if {$in eq "NULL"} continue
  set far {}; set near 0; set dummies {}
  set leaf 1
  foreach it [$out getITerms] {
    if {[$it isOutputSignal]} continue
    set m [[$it getInst] getMaster]
    if {[string match BUF* [$m getName]]} { set leaf 0 }
  }
  if {!$leaf} continue
  foreach it [$out getITerms] {
    if {[$it isOutputSignal]} continue
    set s [$it getInst]
    if {[string match *INV* [[$s getMaster] getName]] && [trunk_output_net $s] eq "NULL"} { lappend dummies $s; continue }
    if {[dist $inst $s] > $reach} { lappend far $it } else { incr near }
  }
  if {![llength $far]} continue
  if {!$near} {
    set sx 0; set sy 0
    foreach it $far { lassign [[$it getInst] getLocation] x y; incr sx $x; incr sy $y }
    set x [expr {$sx/[llength $far]}]; set y [expr {$sy/[llength $far]}]
    foreach c [concat [list $inst] $dummies] { $c setLocation $x $y }
    incr moved
    continue
  }
  # copy: centroid of far loads, then keep only loads nearer to the copy than to the buffer, twice
  set group $far
  for {set round 0} {$round < 2 && [llength $group]} {incr round} {
    set sx 0; set sy 0
    foreach it $group { lassign [[$it getInst] getLocation] x y; incr sx $x; incr sy $y }
    set x [expr {$sx/[llength $group]}]; set y [expr {$sy/[llength $group]}]
    set group [lmap it $far {expr {[dist_xy [$it getInst] $x $y] < [dist $inst [$it getInst]] ? $it : [continue]}}]
  }
  if {![llength $group]} continue
  incr copies
  set copy [odb::dbInst_create $block [$inst getMaster] trial_leaf_$copies]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  set net [odb::dbNet_create $block trial_leaf_$copies]
  $net setSigType CLOCK
  [$copy findITerm A] connect $in
  [$copy findITerm Y] connect $net
  foreach it $group { $it disconnect; $it connect $net }
}
puts "moved $moved, copies $copies (reach $reach um)"
figures after
