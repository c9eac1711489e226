# Setup is repaired at the slow corner and hold at the fast one, with the clock tree built.
set ::flow_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
read_db $flow_dir/cts_tree.odb
set ::clock_tree_built 1
flow_read_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_estimate_layer
set_dont_use $dont_use_cells
estimate_parasitics -placement

# TEST-ENABLE TREE
# The tree stage copied fine-grained gates onto their originals' test-enable nets, far from those nets' drivers, and
# repair leaves nets into clock gates alone: in run make_signoff_f216b99 five gate SE pins stood at up to 346 ps against
# 320 at SS after route. Every gate's SE pin now moves to a tree of its own, grouped by location level by level, whose
# root buffer stands at the scan_en port. Buffers that fed only gates are removed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}

# A point on a macro moves to just outside its nearest edge.
proc enable_location {x y} {
  set halo [expr {2 * $::dbu}]
  foreach box $::macro_boxes {
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

proc enable_groups {terms span} {
  set xs [lmap iterm $terms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $terms {lindex [[$iterm getInst] getLocation] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $terms] <= 1 || ([llength $terms] <= $::enable_group && ($width + $height) / double($::dbu) <= $span)} {
    return [list $terms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set ordered [lmap entry [lsort -integer -index 0 [lmap iterm $terms {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]] {lindex $entry 1}]
  set split [expr {[llength $ordered] / 2}]
  return [concat [enable_groups [lrange $ordered 0 [expr {$split - 1}]] $span] [enable_groups [lrange $ordered $split end] $span]]
}

set enable_pins {}
set old_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm SE]
  set net [$iterm getNet]
  if {$net ne "NULL" && $net ni $old_nets} {
    lappend old_nets $net
  }
  $iterm disconnect
  lappend enable_pins $iterm
}
set level_terms $enable_pins
set enable_count 0
set level 0
while {1} {
  set span [lindex $enable_spans [expr {min($level, [llength $enable_spans] - 1)}]]
  set master [[ord::get_db] findMaster [lindex $enable_buffers [expr {min($level, [llength $enable_buffers] - 1)}]]]
  set groups [enable_groups $level_terms $span]
  set next_terms {}
  foreach group $groups {
    incr enable_count
    set buffer [odb::dbInst_create $block $master scan_enable_buffer_$enable_count]
    set net [odb::dbNet_create $block scan_enable_net_$enable_count]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    if {[llength $groups] == 1} {
      set pin_box [lindex [[lindex [[$block findBTerm scan_en] getBPins] 0] getBoxes] 0]
      set location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[[$block getCoreArea] yMax] - $dbu}]]
    } else {
      set location [enable_location [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    lappend next_terms [$buffer findITerm A]
  }
  puts [format "test-enable tree level %d: %d buffers (%s) for %d inputs within %.0f um" $level [llength $groups] [$master getName] [llength $level_terms] $span]
  incr level
  if {[llength $groups] == 1} {
    [lindex $next_terms 0] connect $scan_enable
    break
  }
  set level_terms $next_terms
}

# BUFFERS LEFT UNLOADED
set unloaded 0
set pending $old_nets
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[llength [$net getBTerms]] || [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : 1}}]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set input [[[$driver getInst] findITerm A] getNet]
  odb::dbInst_destroy [$driver getInst]
  odb::dbNet_destroy $net
  incr unloaded
  if {$input ne "NULL" && $input ni $pending} {
    lappend pending $input
  }
}
puts "test-enable pins on their tree: [llength $enable_pins], buffers $enable_count, unloaded buffers removed: $unloaded"
estimate_parasitics -placement

# SCAN ORDER
# Each chain is reordered leaf by leaf over the same flops before hold repair: on the tree of run make_signoff_100c90c
# that took the hold buffers from 13,929 to 8,975 (run restitch_trial).
source [file join [file dirname [info script]] restitch.tcl]

# SETUP
# The tree's latencies replace the ideal clocks, so setup is repaired again; scan_en is free in this SDC, so shift
# paths are repaired alongside functional ones.
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
detailed_placement

# HOLD
# Every macro input takes its hold buffers here, as do the scan links between neighbouring flops. In a first pass a
# stage takes a hold buffer only if its setup slack stays hold_setup_margin ps above the buffer's delay, so that the
# repair goes on to the fast path's own stages; a second pass without that bound mends whatever the first left. On
# the tree of run make_signoff_fd2acf9 the one pass put a hold buffer on the reorder banks' write-data mux output,
# which the worst setup path shares with its fast siblings; with the bound that path kept 68.8 ps of setup at this
# stage's estimate against 24.5 ps, with 8,436 hold buffers against 8,486 (run cts_layers).
set hold_setup_margin 40
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -max_buffer_percent 30
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
detailed_placement
check_placement -verbose

# CHECKS
estimate_parasitics -placement
# Setup is worst at the slow corner and hold at the fast one, so the worst of both corners reads each.
report_worst_slack -max
report_worst_slack -min
report_tns
global_connect
flow_check_supplies
flow_check_macros
flow_write_db cts
