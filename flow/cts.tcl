source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] trunk.tcl]
read_db $flow_dir/repair.odb
flow_read_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

# Clock wires run on the upper layers; the platform's default estimate is that of the thin lower ones.
set_wire_rc -clock -layer $clock_estimate_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well ahead of their registers; their clock pins
# leave the nets now, and each gets a gate of its own below.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "macro clock pin [$inst getName]/[[$iterm getMTerm] getName] is open"
    }
    lappend macro_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "macro clock pins held off the tree: [llength $macro_clocks]"

# HUB AND ROOTS
# The hub net joins the core root mux to the five gates, which stand within a few microns of each other; the fab root
# mux drives its domain's branch alone.
proc find_instance {pattern master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "expected one instance for $pattern, found [llength $found]"
  }
  return [[ord::get_db_block] findInst [lindex $found 0]]
}

set branch_gates {}
foreach region $core_regions {
  dict set branch_gates $region [find_instance "*u_gate_$region.*" ICG*]
}
set fab_mux [find_instance "*u_mux_fab.*" AO22*]
set core_mux [find_instance "*u_mux_core.*" AO22*]

# HUB CELLS
foreach mux [list $core_mux $fab_mux] {
  $mux swapMaster [[ord::get_db] findMaster $root_mux_master]
}
foreach region $core_regions {
  [dict get $branch_gates $region] swapMaster [[ord::get_db] findMaster $branch_gate_master]
}
set hub_net [[$core_mux findITerm Y] getNet]
foreach region $core_regions {
  if {[[[dict get $branch_gates $region] findITerm CLK] getNet] ne $hub_net} {
    error "gate of region $region is not on the hub net [$hub_net getName]"
  }
}

# HUB DRIVER
# One SLVT buffer beside the root mux drives the hub net, so that the gates and their copies see a sharp edge. A
# driver for each region's gates loaded the root mux with five buffers and took the gates 17 ps later.
lassign [$core_mux getLocation] x y
insert_buffer -net [$hub_net getName] -buffer_cell $hub_buffer -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
  -buffer_name clock_hub_driver -net_name clock_hub_input
set hub_net [[[dict get $branch_gates [lindex $core_regions 0]] findITerm CLK] getNet]
foreach region $core_regions {
  if {[[[dict get $branch_gates $region] findITerm CLK] getNet] ne $hub_net} {
    error "gate of region $region left the hub net"
  }
}

# REPAIR BUFFERS ON CLOCK NETS
# Repair before the tree took the gated clocks for long data nets and buffered some of them; those buffers go, so
# that each gate sees its registers and the tree builder sees the whole branch.
proc clock_net_buffers {nets} {
  set found {}
  set pending $nets
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match BUF* $master_name]} {
        lappend found $inst
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master_name]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $found
}

set removed 0
foreach inst [clock_net_buffers [list $hub_net [[$fab_mux findITerm Y] getNet]]] {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  if {[llength [$output_net getBTerms]]} {
    error "clock buffer [$inst getName] drives a port"
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  incr removed
}
puts "repair buffers removed from clock nets: $removed"

# FINE-GRAINED GATES
# A gated register should sit one gate, not one gate and a tree, below its branch. A gate with more registers than
# one gate can drive, or with registers spread wider than a short net, is copied, each copy on the same enables,
# and each copy takes the registers nearest to it.
proc sink_terms {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
}

# A group with more registers than clone_group, or whose span (half the perimeter of its box) is wider than
# clone_span, is cut at its median across the wider side of its box, until every group meets both. Cutting by count
# alone left groups that straddled two clusters of registers up to 180 um apart (run cts_span).
proc term_box {terms} {
  set xs [lmap iterm $terms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $terms {lindex [[$iterm getInst] getLocation] 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc split_terms {terms} {
  lassign [term_box $terms] x0 y0 x1 y1
  set span [expr {($x1 - $x0 + $y1 - $y0) / double($::dbu)}]
  if {[llength $terms] <= 1 || ([llength $terms] <= $::clone_group && $span <= $::clone_span)} {
    return [list $terms]
  }
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
  set ordered [lmap entry [lsort -integer -index 0 [lmap iterm $terms {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]] {lindex $entry 1}]
  set split [expr {[llength $ordered] / 2}]
  return [concat [split_terms [lrange $ordered 0 [expr {$split - 1}]]] [split_terms [lrange $ordered $split end]]]
}

# The centre of a group's registers, where its gate stands.
proc term_centre {terms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $terms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $terms]}] [expr {$sum_y / [llength $terms]}]]
}

set cloned 0
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]] || [string match *u_gate_* [$inst getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set sinks [sink_terms $gated]
  if {![llength $sinks]} continue
  # The registers are cut into compact groups; the gate keeps the first and moves to its centre, and each other
  # group gets a copy of the gate, on the same enables, at its own centre. Gates in the ring columns, placed FIRM
  # with their stage, stay where they are.
  set groups [split_terms $sinks]
  if {[llength $groups] > 1 && [$inst getPlacementStatus] ne "FIRM"} {
    $inst setLocation {*}[term_centre [lindex $groups 0]]
    $inst setPlacementStatus PLACED
    incr moved
  }
  for {set group 1} {$group < [llength $groups]} {incr group} {
    set members_list [lindex $groups $group]
    set copy [odb::dbInst_create $block $master "[$inst getName]_copy$group"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block "[$gated getName]_copy$group"]
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm $members_list {
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation {*}[term_centre $members_list]
    $copy setPlacementStatus PLACED
    incr cloned
  }
}
puts "fine-grained gates moved to their first group: $moved"
puts "fine-grained gate copies: $cloned"

# LEAF GATES
# Registers that no fine-grained gate drives hang on gates of their own with the enable tied high, cut into groups as
# the fine-grained gates are. Every register then sits one gate below the tree, and the tree builder sees one kind of
# sink: with separate register trees, the gated registers came out 32 to 89 ps later and the register trees were padded
# to match (run make_signoff_100c90c).
set tap_heads [concat [lmap region $core_regions {dict get $branch_gates $region}] [list $fab_mux]]
set leaf_gates 0
foreach head $tap_heads {
  set net [[$head findITerm [expr {$head eq $fab_mux ? "Y" : "GCLK"}]] getNet]
  set registers {}
  foreach iterm [sink_terms $net] {
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]]} continue
    if {![$master isSequential]} {
      error "clock net [$net getName] reaches [[$iterm getInst] getName], which is neither gate nor register"
    }
    lappend registers $iterm
  }
  set enable_net [expr {$head eq $fab_mux ? [[[dict get $branch_gates on] findITerm SE] getNet] : [[$head findITerm SE] getNet]}]
  foreach group [split_terms $registers] {
    incr leaf_gates
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_gate_master] clock_leaf_gate_$leaf_gates]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_gate_tie] clock_leaf_tie_$leaf_gates]
    set tie_net [odb::dbNet_create $block clock_leaf_enable_$leaf_gates]
    [$tie findITerm H] connect $tie_net
    [$gate findITerm ENA] connect $tie_net
    [$gate findITerm SE] connect $enable_net
    [$gate findITerm CLK] connect $net
    set gated [odb::dbNet_create $block clock_leaf_net_$leaf_gates]
    [$gate findITerm GCLK] connect $gated
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $gated
    }
    lassign [term_centre $group] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
  }
}
puts "leaf gates for ungated registers: $leaf_gates"

# MACRO CLOCK GATES
# A macro clock pin behind a fine-grained gate gets a copy of that gate beside the pin, and any other a leaf gate
# there, so that the tree builder sees each SRAM as one more gate of its branch.
set macro_copies 0
foreach entry $macro_clocks {
  lassign $entry iterm net_name
  set source [$block findNet $net_name]
  set head [[$source getFirstOutput] getInst]
  incr macro_copies
  if {[string match ICG* [[$head getMaster] getName]] && ![string match *u_gate_* [$head getName]]} {
    set gate [odb::dbInst_create $block [$head getMaster] "[$head getName]_macro$macro_copies"]
    foreach pin {CLK ENA SE} {
      [$gate findITerm $pin] connect [[$head findITerm $pin] getNet]
    }
    set gate_net [odb::dbNet_create $block "${net_name}_macro$macro_copies"]
    set kind "a copy of [$head getName]"
  } else {
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_gate_master] clock_leaf_gate_macro_$macro_copies]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_gate_tie] clock_leaf_tie_macro_$macro_copies]
    set tie_net [odb::dbNet_create $block clock_leaf_enable_macro_$macro_copies]
    [$tie findITerm H] connect $tie_net
    [$gate findITerm ENA] connect $tie_net
    [$gate findITerm SE] connect [[[dict get $branch_gates on] findITerm SE] getNet]
    [$gate findITerm CLK] connect $source
    set gate_net [odb::dbNet_create $block clock_leaf_net_macro_$macro_copies]
    set kind "a leaf gate"
  }
  [$gate findITerm GCLK] connect $gate_net
  $iterm connect $gate_net
  lassign [$iterm getAvgXY] found pin_x pin_y
  lassign [outside_macros [expr {round($pin_x)}] [expr {round($pin_y)}]] x y
  foreach inst [concat [list $gate] [expr {$kind eq "a leaf gate" ? [list $tie] : {}}]] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts "macro clock [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $kind beside it"
}

set sized 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match ICG* $master_name] || [string match *u_gate_* [$inst getName]]} continue
  set sinks [llength [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {expr {[$iterm isOutputSignal] ? [continue] : 1}}]]
  regsub {_ASAP7_75t_\w+$} $master_name "_ASAP7_75t_$clock_gate_vt" new_name
  foreach {limit size} $fine_gate_sizes {
    if {$sinks <= $limit} {
      set new_name ${size}_ASAP7_75t_$clock_gate_vt
      break
    }
  }
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set new_name $macro_gate_master
    }
  }
  if {$new_name ne $master_name} {
    $inst swapMaster [[ord::get_db] findMaster $new_name]
    incr sized
  }
}
puts "fine-grained gates resized to drive their registers: $sized"

# BRANCH GROUPS
# A branch whose sinks lie apart is cut by place into the north strip, the south band and the middle west and east of
# the hub, and each group gets its own copy of the region's gate on the hub net. A group smaller than group_minimum
# registers joins the nearest. One whose reach (hub to the centre of its box, then half the box's perimeter) is over
# group_reach um, or that holds more than group_maximum registers, is cut at its median across the wider side, so that
# the repeated wire from the hub, not the tree, covers the distance to the far sinks. One tree for the always-on branch, rooted at its sinks' centre over the macro
# row, sent a synchronizer's clock 430 um from the hub (runs/clock_trace_make_signoff_234d5bd.txt).
set core_box [$block getCoreArea]
set south_edge [expr {[$core_box yMin] + [lindex $group_bands 0] * [$core_box dy]}]
set north_edge [expr {[$core_box yMin] + [lindex $group_bands 1] * [$core_box dy]}]
proc gate_registers {iterm} {
  return [llength [sink_terms [[[$iterm getInst] findITerm GCLK] getNet]]]
}
proc group_reach {terms hub_x hub_y} {
  lassign [term_box $terms] x0 y0 x1 y1
  set centre_x [expr {($x0 + $x1) / 2.0}]
  set centre_y [expr {($y0 + $y1) / 2.0}]
  return [expr {(abs($centre_x - $hub_x) + abs($centre_y - $hub_y) + ($x1 - $x0 + $y1 - $y0) / 2.0) / $::dbu}]
}
proc group_weight {terms} {
  set weight 0
  foreach iterm $terms {
    incr weight [gate_registers $iterm]
  }
  return $weight
}
proc cut_group {name terms hub_x hub_y} {
  if {([group_reach $terms $hub_x $hub_y] <= $::group_reach && [group_weight $terms] <= $::group_maximum) || [group_weight $terms] < 2 * $::group_minimum} {
    return [list $name $terms]
  }
  lassign [term_box $terms] x0 y0 x1 y1
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
  set ordered [lmap entry [lsort -integer -index 0 [lmap iterm $terms {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]] {lindex $entry 1}]
  set half [expr {[group_weight $ordered] / 2}]
  set split 0
  set weight 0
  while {$weight < $half} {
    incr weight [gate_registers [lindex $ordered $split]]
    incr split
  }
  set sides [expr {$axis == 0 ? {w e} : {s n}}]
  return [concat [cut_group ${name}_[lindex $sides 0] [lrange $ordered 0 [expr {$split - 1}]] $hub_x $hub_y] \
    [cut_group ${name}_[lindex $sides 1] [lrange $ordered $split end] $hub_x $hub_y]]
}

set group_copies 0
set group_gates [dict create]
foreach region $core_regions {
  set gate [dict get $branch_gates $region]
  set net [[$gate findITerm GCLK] getNet]
  lassign [$gate getLocation] hub_x hub_y
  set zones [dict create]
  foreach iterm [sink_terms $net] {
    lassign [[$iterm getInst] getLocation] x y
    if {$y > $north_edge} {
      set zone north
    } elseif {$y < $south_edge} {
      set zone south
    } else {
      set zone [expr {$x < $hub_x ? "west" : "east"}]
    }
    dict lappend zones $zone $iterm
  }

  # Small groups join the group whose centre is nearest their own.
  while {[dict size $zones] > 1} {
    set smallest ""
    dict for {zone terms} $zones {
      if {[group_weight $terms] < $group_minimum && ($smallest eq "" || [group_weight $terms] < [group_weight [dict get $zones $smallest]])} {
        set smallest $zone
      }
    }
    if {$smallest eq ""} break
    lassign [term_centre [dict get $zones $smallest]] sx sy
    set nearest ""
    dict for {zone terms} $zones {
      if {$zone eq $smallest} continue
      lassign [term_centre $terms] zx zy
      set distance [expr {abs($zx - $sx) + abs($zy - $sy)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $zone
        set nearest_distance $distance
      }
    }
    dict lappend zones $nearest {*}[dict get $zones $smallest]
    dict unset zones $smallest
  }
  set groups {}
  dict for {zone terms} $zones {
    lappend groups {*}[cut_group $zone $terms $hub_x $hub_y]
  }

  # The largest group stays on the region's gate.
  set largest ""
  foreach {zone terms} $groups {
    if {$largest eq "" || [group_weight $terms] > [group_weight [dict get $groups $largest]]} {
      set largest $zone
    }
  }
  foreach {zone terms} $groups {
    puts [format "branch %s group %s: %d gates, %d registers, reach %.0f um%s" $region $zone [llength $terms] \
      [group_weight $terms] [group_reach $terms $hub_x $hub_y] [expr {$zone eq $largest ? ", on the region's gate" : ""}]]
    if {$zone eq $largest} continue
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$zone"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block "[$net getName]_$zone"]
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm $terms {
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation $hub_x $hub_y
    $copy setPlacementStatus [$gate getPlacementStatus]
    dict lappend group_gates $region $copy
    incr group_copies
  }
}
puts "hub gate copies for branch groups: $group_copies"

# BRANCH ROOTS
# Each hub gate's output, and the fab root mux's, heads one branch; the tree builder grows each branch from there, and
# its top levels run as the branch's spine from the hub to the centre of the branch's sinks.
set tap_nets {}
foreach region $core_regions {
  lappend tap_nets [[[dict get $branch_gates $region] findITerm GCLK] getNet]
  if {[dict exists $group_gates $region]} {
    foreach copy [dict get $group_gates $region] {
      lappend tap_nets [[$copy findITerm GCLK] getNet]
    }
  }
}
lappend tap_nets [[$fab_mux findITerm Y] getNet]

# LEAF TREES
# The tree builder grows a tree on each branch root and on the output of every fine-grained gate below it; the hub
# net is not buffered, so the five gates stay on one net.
set leaf_nets [lmap net $tap_nets {$net getName}]
set pending $tap_nets
set direct 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set sinks [llength [lmap it [$gated getITerms] {expr {[$it isOutputSignal] ? [continue] : 1}}]]
    if {$sinks <= [lindex $fine_gate_sizes end-1]} {
      incr direct
      continue
    }
    if {[$gated getName] ni $leaf_nets} {
      lappend leaf_nets [$gated getName]
      lappend pending $gated
    }
  }
}
puts "fine-grained gates driving their registers directly: $direct"
puts "tree builder nets: [llength $leaf_nets]"
set tree_sinks {}
foreach name $leaf_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend tree_sinks [list $iterm $name]
    }
  }
}
# GROUP ROOTS
# The tree builder starts a tree at its driver, so each group's gate stands at the centre of its sinks' box while the
# trees are built and goes back to the hub after. Built from the hub, the top levels left one leg of 113 um and more.
set hub_places {}
foreach net [lrange $tap_nets 0 end-1] {
  set head [[$net getFirstOutput] getInst]
  dict set hub_places [$head getName] [list {*}[$head getLocation] [$head getPlacementStatus]]
  lassign [term_box [sink_terms $net]] x0 y0 x1 y1
  lassign [outside_macros [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] x y
  $head setPlacementStatus PLACED
  $head setLocation $x $y
}

# Each leaf buffer takes at most sink_cluster_size gates within sink_cluster_diameter um. Beside registers, the tree
# builder took gates for macros and clustered them 4 at a time within 168 um, which hung leaf buffers up to 90 um from
# their gates. It clusters only nets of over 200 sinks, and below that ends its levels at 15 sinks unless a fanout
# limit is set.
set_max_fanout $sink_cluster_size [current_design]
clock_tree_synthesis -clk_nets $leaf_nets -root_buf $tree_top_buffer -buf_list $tree_buffers \
  -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $sink_cluster_size -sink_clustering_max_diameter $sink_cluster_diameter \
  -sink_clustering_buffer $tree_root_buffer

# OPEN SINKS
# The tree builder left two gates' clock pins of the reorder branch open, each at the same place as another gate
# on the same net (run make_signoff_be8d317: 9 registers unclocked at the final stage). A sink that it leaves open
# joins the leaf net of the nearest sink that stood on the same net before the tree.
set reattached 0
foreach entry $tree_sinks {
  lassign $entry iterm name
  if {[$iterm getNet] ne "NULL"} continue
  lassign [[$iterm getInst] getLocation] x y
  set best NULL
  set best_distance 0
  foreach other $tree_sinks {
    lassign $other other_iterm other_name
    if {$other_name ne $name || [$other_iterm getNet] eq "NULL"} continue
    lassign [[$other_iterm getInst] getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best [$other_iterm getNet]
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] left open by the tree builder, with no neighbour"
  }
  $iterm connect $best
  incr reattached
  puts [format "clock pin %s/%s left open by the tree builder, joined %s %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}
puts "clock pins left open by the tree builder and joined again: $reattached"

dict for {name place} $hub_places {
  lassign $place x y status
  set head [$block findInst $name]
  $head setPlacementStatus PLACED
  $head setLocation $x $y
  $head setPlacementStatus $status
}

# The tree builder's wire repair buffered the hub net toward the gates where they stood during the build; those
# buffers go, so that every gate copy sits on the hub net itself.
set hub_buffers 0
while {1} {
  set buffers [lmap iterm [sink_terms $hub_net] {expr {[string match BUF* [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}}]
  if {![llength $buffers]} break
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [sink_terms $output] {
      $iterm disconnect
      $iterm connect $hub_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr hub_buffers
  }
}
puts "wire repair buffers taken off the hub net: $hub_buffers"

# BRANCH DRIVERS
# A strong SLVT buffer beside each hub gate, and beside the fab root mux, drives the wire to the root of its branch.
foreach net $tap_nets {
  set head [[$net getFirstOutput] getInst]
  lassign [$head getLocation] x y
  set name [string map {clk_ ""} [$net getName]]
  insert_buffer -net [$net getName] -buffer_cell $trunk_buffer -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_branch_driver_$name -net_name clock_branch_$name
}

# SPINE REPEATERS
# Where the tree builder split a group at its driver, a root buffer at the centre of the first level takes its place.
# The wire from each branch driver to that root runs along the north strip, then down to the root, with a repeater
# every spine_repeat um. One unrepeated leg of 112 um took 53 ps at SS (run make_signoff_234d5bd).
set repeaters 0
foreach net $tap_nets {
  set name [string map {clk_ ""} [$net getName]]
  set driver [[$net getFirstOutput] getInst]
  set loads [sink_terms $net]
  if {[llength $loads] > 1} {
    lassign [term_centre $loads] x y
    lassign [outside_macros $x $y] x y
    insert_buffer -load_pins [lmap iterm $loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] \
      -buffer_cell $trunk_buffer -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_group_root_$name -net_name clock_group_root_net_$name
    set loads [sink_terms $net]
  }
  set load [lindex $loads 0]
  lassign [$driver getLocation] x0 y0
  lassign [[$load getInst] getLocation] x1 y1
  set across [expr {abs($x1 - $x0)}]
  set length [expr {$across + abs($y1 - $y0)}]
  set count [expr {int(ceil($length / ($spine_repeat * $dbu))) - 1}]
  set next $load
  for {set index $count} {$index >= 1} {incr index -1} {
    set distance [expr {$index * $length / double($count + 1)}]
    if {$distance <= $across} {
      set x [expr {round($x0 + ($x1 >= $x0 ? 1 : -1) * $distance)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {round($y0 + ($y1 >= $y0 ? 1 : -1) * ($distance - $across))}]
    }
    lassign [outside_macros $x $y] x y
    insert_buffer -load_pins [list "[[$next getInst] getName]/[[$next getMTerm] getName]"] -buffer_cell $trunk_buffer \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_spine_${name}_$index -net_name clock_spine_net_${name}_$index
    set next [[[[$next getNet] getFirstOutput] getInst] findITerm A]
    incr repeaters
  }
  puts [format "spine %s: %.0f um to the tree root, %d repeaters" $name [expr {$length / double($dbu)}] $count]
}
puts "spine repeaters: $repeaters"

# SPINES
# The branch roots, the repeated wire and the tree's root and first level below it carry three times the width and
# twice the spacing on M6 and M7. On M4 and M5, which allow only rectangles, wide wires' joins broke that rule 74 times
# in detailed routing (run route_first). The kit bars M6 and M7 pieces whose width is an even multiple of the minimum
# (M6.W.3, M7.W.3), and double width drew two M6.W.3 markers in run eco_enable_order.
create_ndr -name clock_spine -width [list [join $spine_layers :] *3] -spacing [list [join $spine_layers :] *2]
set spine_nets {}
foreach net $tap_nets {
  lappend spine_nets [$net getName]
  set current $net
  while {1} {
    set loads [sink_terms $current]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} break
    set current [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    lappend spine_nets [$current getName]
  }
  set level_nets [list $current]
  for {set level 1} {$level < $spine_levels} {incr level} {
    set next {}
    foreach level_net $level_nets {
      foreach iterm [$level_net getITerms] {
        if {[$iterm isOutputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
        set child [[[$iterm getInst] findITerm Y] getNet]
        lappend next $child
        lappend spine_nets [$child getName]
      }
    }
    set level_nets $next
  }
}
# The scan clock's wire from its port buffer in the hub to the fab root mux at the south edge takes the same rule:
# without it the global router kept that 140 um wire on M4 and M5, and the mux's scan input read 100.4 ps at SS on the
# global routes of run make_signoff_fd2acf9's tree stage (61.2 ps at TT routed); with it, 39.3 ps (run cts_layers).
set scan_clock_wire [$block findNet scan_clk_port_buffered]
if {$scan_clock_wire eq "NULL"} {
  error "the scan clock's port buffer net scan_clk_port_buffered is missing"
}
lappend spine_nets [$scan_clock_wire getName]
foreach name $spine_nets {
  assign_ndr -ndr clock_spine -net $name
}
puts "spine nets with the wide rule: [llength $spine_nets]"

# The ring columns and the hub were placed FIRM in the floorplan; resized gates among them need room, so their
# neighbours may move by a site or two now.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement -verbose

# CHECKS
# No register, gate or macro clock pin may be left open.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk wclk rclk} && [$iterm getNet] eq "NULL"} {
      error "clock pin [$inst getName]/[[$iterm getMTerm] getName] is open after the tree"
    }
  }
}
global_connect
flow_check_supplies
flow_write_db cts_built
