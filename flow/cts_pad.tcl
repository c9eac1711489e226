source [file join [file dirname [info script]] setup.tcl]
read_db $flow_dir/cts_built.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_estimate_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TIMING WITH THE TREE
# The SDC is read again with the tree built: clocks propagate and the port budgets take the mean arrival.
# Arrivals are measured in functional mode, as the trunk report reads them.
set ::clock_tree_built 1
read_sdc $flow_root/constraints/func.sdc
set mode func
source [file join [file dirname [info script]] held_enables.tcl]
estimate_parasitics -placement
source [file join [file dirname [info script]] trunk.tcl]

# BRANCH PADDING
# The core branches end at different depths. Buffers between a hub gate and its branch raise an early branch's mean
# arrival toward the latest one's, one at a time, until it lies within about one buffer's delay of it.
proc core_means {} {
  set means {}
  dict for {branch entries} [trunk_branch_arrivals] {
    if {$branch ne "fab"} {
      dict set means $branch [trunk_mean $entries]
    }
  }
  return $means
}

set heads [trunk_branch_heads]

# LEAF SPLITS
# The tree builder ends each branch's register tree (its ungated registers, a few hundred spread over the region) on
# three levels, so one leaf buffer may drive twenty registers up to 100 um apart: on the routed database of run
# make_signoff_be8d317 32 clock pins came to 133 ps of slew at TT against 60. A leaf buffer with a sink over
# leaf_split_slew ps at SS has its registers cut at the median across the wider side of their box until each group
# has at most leaf_split_group registers within leaf_split_span um, and each group gets a buffer at its centre.
proc leaf_split_groups {terms} {
  set xs [lmap iterm $terms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $terms {lindex [[$iterm getInst] getLocation] 1}]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
  if {[llength $terms] <= 1 || ([llength $terms] <= $::leaf_split_group && $span <= $::leaf_split_span)} {
    return [list $terms]
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set ordered [lmap entry [lsort -integer -index 0 [lmap iterm $terms {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]] {lindex $entry 1}]
  set split [expr {[llength $ordered] / 2}]
  return [concat [leaf_split_groups [lrange $ordered 0 [expr {$split - 1}]]] [leaf_split_groups [lrange $ordered $split end]]]
}
set leaf_splits 0
set split_nets 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver_inst [$driver getInst]
  if {![string match BUF* [[$driver_inst getMaster] getName]]} continue
  if {![string match clkbuf_* [$driver_inst getName]] && ![string match wire* [$driver_inst getName]]} continue
  set terms {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    lappend terms $iterm
    set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max_rise]
    set worst [expr {max($worst, $slew)}]
  }
  if {$worst <= $leaf_split_slew || [llength $terms] < 2} continue
  set groups [leaf_split_groups $terms]
  if {[llength $groups] < 2} continue
  incr split_nets
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    incr leaf_splits
    insert_buffer -buffer_cell $leaf_split_buffer \
      -load_pins [lmap iterm $group {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] \
      -location [list [expr {$sum_x / [llength $group] / double($dbu)}] [expr {$sum_y / [llength $group] / double($dbu)}]] \
      -buffer_name clock_leaf_split_$leaf_splits -net_name clock_leaf_split_$leaf_splits
  }
  puts [format "leaf split: %s (%d registers, worst slew %.0f ps) into %d groups" [$driver_inst getName] [llength $terms] $worst [llength $groups]]
}
puts "leaf splits: $split_nets nets, $leaf_splits buffers"
estimate_parasitics -placement

# REGISTER TREES
# The tree builder splits each branch into a tree of registers and a tree of fine-grained gates, and the gated
# registers end a gate below the others. Buffers ahead of the register tree's root bring its mean to the gated one's.
proc branch_register_root {head} {
  foreach net [list [trunk_output_net $head]] {
    set pending [list $net]
    while {[llength $pending]} {
      set current [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match clkbuf_regs_* [$inst getName]]} {
          return $inst
        }
        if {[string match BUF* [[$inst getMaster] getName]] && ![string match clkbuf_* [$inst getName]]} {
          lappend pending [trunk_output_net $inst]
        }
      }
    }
  }
  return NULL
}

proc mean_arrival {pins} {
  return [trunk_mean [lmap pin $pins {list $pin [trunk_arrival $pin]}]]
}

dict for {branch head} $heads {
  set root [branch_register_root $head]
  if {$root eq "NULL"} {
    puts "branch $branch: no separate register tree"
    continue
  }
  set all_sinks [trunk_sinks [trunk_output_net $head]]
  set count 0
  while {$count < $register_pad_limit} {
    set register_sinks [trunk_sinks [trunk_output_net $root]]
    set gated_sinks [lmap pin $all_sinks {expr {$pin in $register_sinks ? [continue] : $pin}}]
    if {![llength $gated_sinks]} break
    set register_mean [mean_arrival $register_sinks]
    set gated_mean [mean_arrival $gated_sinks]
    puts [format "branch %s: register tree mean %.1f, gated mean %.1f ps" $branch $register_mean $gated_mean]
    if {$gated_mean - $register_mean <= $pad_tolerance} break
    lassign [$root getLocation] x y
    incr count
    insert_buffer -buffer_cell $register_pad_buffer -load_pins [list "[$root getName]/A"] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_register_pad_${branch}_$count -net_name clock_register_pad_${branch}_$count
    estimate_parasitics -placement
  }
}

set padded {}
for {set round 0} {$round < $pad_rounds} {incr round} {
  set means [core_means]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set changed 0
  dict for {branch mean} $means {
    if {$latest - $mean <= $pad_tolerance} continue
    set head [dict get $heads $branch]
    lassign [$head getLocation] x y
    set count [expr {[dict exists $padded $branch] ? [dict get $padded $branch] + 1 : 1}]
    insert_buffer -net [[trunk_output_net $head] getName] -buffer_cell $pad_buffer \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_pad_${branch}_$count -net_name clock_pad_${branch}_$count
    dict set padded $branch $count
    set changed 1
  }
  puts "padding round $round: [join [lmap {branch mean} $means {format "%s %.1f" $branch $mean}] {, }] ps"
  if {!$changed} break
  estimate_parasitics -placement
}
puts "padding buffers: $padded"

# LATE LEAVES
# A leaf driver whose registers arrive more than late_tolerance ps after their domain's mean stands on a late twig of
# its branch's tree: the tree builder's legalised buffers sometimes zig-zag around the macros, and one leaf of run
# make_signoff_4c9c026's tree arrived at 418 ps through a 135 um detour while neighbours of the same branch arrived
# near 360. Such a driver's clock input moves to the buffer net of the same branch, within late_radius um, whose
# arrival brings its registers nearest the mean; every net below a branch head through buffers carries that branch's
# clock, so the move keeps each register's clock and enable. A net takes at most late_loads moved drivers.
proc leaf_driver_of {pin} {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  return [[[$iterm getNet] getFirstOutput] getInst]
}
proc tree_nets_of_branch {head} {
  set nets {}
  set pending [list [trunk_output_net $head]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [trunk_output_net $inst] ne "NULL"} {
        lappend pending [trunk_output_net $inst]
      }
    }
  }
  return $nets
}
proc net_driver_arrival {net} {
  set driver [$net getFirstOutput]
  return [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
}
set late_moves 0
for {set round 0} {$round < $late_rounds} {incr round} {
  set arrivals [trunk_branch_arrivals]
  set domain_entries [dict create core {} fab {}]
  dict for {branch entries} $arrivals {
    dict lappend domain_entries [expr {$branch eq "fab" ? "fab" : "core"}] {*}$entries
  }
  set moved_now 0
  dict for {branch entries} $arrivals {
    set target [trunk_mean [dict get $domain_entries [expr {$branch eq "fab" ? "fab" : "core"}]]]
    # Leaf drivers of this branch and their registers' mean arrival.
    set leaf_arrivals [dict create]
    foreach entry $entries {
      set driver [leaf_driver_of [lindex $entry 0]]
      dict lappend leaf_arrivals $driver [lindex $entry 1]
    }
    set tree_nets [tree_nets_of_branch [dict get $heads $branch]]
    set candidates {}
    foreach net $tree_nets {
      if {[$net getFirstOutput] eq "NULL"} continue
      set driver [[$net getFirstOutput] getInst]
      lassign [$driver getLocation] x y
      lappend candidates [list $net $x $y [net_driver_arrival $net]]
    }
    set loads [dict create]
    dict for {driver values} $leaf_arrivals {
      set sum 0.0
      foreach value $values {set sum [expr {$sum + $value}]}
      set late [expr {$sum / [llength $values] - $target}]
      if {$late <= $late_tolerance} continue
      set master [[$driver getMaster] getName]
      if {![regexp {^(ICG|BUF)} $master]} continue
      # Only drivers whose output reaches sinks alone: moving a tree buffer with buffers below it could close a loop.
      set output [trunk_output_net $driver]
      if {$output eq "NULL"} continue
      set leaf 1
      foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|ICG|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
          set leaf 0
        }
      }
      if {!$leaf} continue
      set input [$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
      set input_net [$input getNet]
      set input_arrival [get_property [get_pins "[$driver getName]/[[$input getMTerm] getName]"] arrival_max_rise]
      set wanted [expr {$input_arrival - $late}]
      lassign [$driver getLocation] dx dy
      set best NULL
      set best_error 0
      foreach candidate $candidates {
        lassign $candidate net x y arrival
        if {$net eq $input_net || $net eq $output} continue
        set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
        if {$distance > $late_radius} continue
        if {[dict exists $loads [$net getName]] && [dict get $loads [$net getName]] >= $late_loads} continue
        # About 0.5 ps of wire per um at SS, from the tree stage's estimates.
        set estimate [expr {$arrival + 0.5 * $distance}]
        if {$estimate > $input_arrival - $late_tolerance / 2.0} continue
        set error [expr {abs($estimate - $wanted)}]
        if {$best eq "NULL" || $error < $best_error} {
          set best $net
          set best_error $error
        }
      }
      if {$best eq "NULL"} continue
      $input disconnect
      $input connect $best
      dict incr loads [$best getName]
      incr late_moves
      incr moved_now
      puts [format "late leaf %s (%.1f ps after the mean): clock from %s to %s" [$driver getName] $late [$input_net getName] [$best getName]]
    }
  }
  puts "late leaves round $round: $moved_now moved"
  if {!$moved_now} break
  estimate_parasitics -placement
}
puts "late leaves moved: $late_moves"

# LEAF PADS
# A leaf driver (a fine-grained gate or a tree buffer that drives registers or SRAM clock pins) whose sinks arrive
# earlier than their domain's mean by more than the tolerance gets a pad buffer ahead of its clock input, one a round.
# On the tree of run cts_split this took the core's earliest register from 327 to 370 ps and the fab's from 234 to
# 255 ps with 1,106 pads in four rounds (run cts_leaf_pads); the latest stay where they were.
set leaf_pads 0
for {set round 0} {$round < $leaf_pad_rounds} {incr round} {
  set arrivals [trunk_branch_arrivals]
  set domains [dict create core {} fab {}]
  dict for {branch entries} $arrivals {
    dict lappend domains [expr {$branch eq "fab" ? "fab" : "core"}] {*}$entries
  }
  set padded_now 0
  dict for {domain entries} $domains {
    set target [trunk_mean $entries]
    set drivers [dict create]
    foreach entry $entries {
      set driver [leaf_driver_of [lindex $entry 0]]
      dict lappend drivers $driver [lindex $entry 1]
    }
    dict for {driver values} $drivers {
      set sum 0.0
      foreach value $values {set sum [expr {$sum + $value}]}
      set mean [expr {$sum / [llength $values]}]
      if {$target - $mean <= $leaf_pad_tolerance} continue
      set master [[$driver getMaster] getName]
      set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
      lassign [$driver getLocation] x y
      incr leaf_pads
      insert_buffer -buffer_cell $leaf_pad_buffer -load_pins [list "[$driver getName]/$input"] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_leaf_pad_$leaf_pads -net_name clock_leaf_pad_$leaf_pads
      incr padded_now
    }
  }
  puts "leaf padding round $round: $padded_now pads"
  if {!$padded_now} break
  estimate_parasitics -placement
}
puts "leaf pads: $leaf_pads"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
dict for {branch entries} [trunk_branch_arrivals] {
  lassign [trunk_spread $entries] early late
  puts [format "branch %-8s %5d sinks, arrival mean %.1f, from %.1f to %.1f ps" $branch [llength $entries] [trunk_mean $entries] $early $late]
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min
global_connect
flow_check_supplies
flow_write_db cts_tree
