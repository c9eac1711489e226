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

# LEAF PADS
# A leaf driver (a fine-grained gate or a tree buffer that drives registers or SRAM clock pins) whose sinks arrive
# earlier than their domain's mean by more than the tolerance gets a pad buffer ahead of its clock input, one a round.
# On the tree of run cts_split this took the core's earliest register from 327 to 370 ps and the fab's from 234 to
# 255 ps with 1,106 pads in four rounds (run cts_leaf_pads); the latest stay where they were.
proc leaf_driver_of {pin} {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  return [[[$iterm getNet] getFirstOutput] getInst]
}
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
