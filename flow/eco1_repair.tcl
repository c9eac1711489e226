# ECO 1 REPAIR
# Setup, slew and hold are repaired on the routed extraction of the patched block, and only on what the patch
# brought: every start cell, and every net that no new cell joins, is dont_touch meanwhile. The SDC is read after
# the extraction, so that the port budgets take the reference register that sign-off takes.
set ::flow_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(ECO1_REPAIR_INPUT)
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
define_process_corner -ext_model_index 0 X
foreach corner $::flow_corners {
  read_spef -corner $corner $::env(ECO1_REPAIR_SPEF)
}
flow_read_sdc
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# As in the base's ECO: hold to some ps above sign-off's bar, a first hold pass that keeps each buffer off stages
# whose setup slack would fall within eco_hold_setup_margin ps, and slew 10% inside Liberty's limit.
set eco_hold_margin 10
set eco_hold_setup_margin 30
set eco_slew_margin 10

# SCOPE
set start_cells [dict create]
set list [open $::env(ECO1_START_LIST)]
while {[gets $list line] >= 0} {
  dict set start_cells [lindex [split $line " "] 0] 1
}
close $list
set new_names [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    dict set new_names [$inst getName] 1
  }
}
set open_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set joined 0
  foreach iterm [$net getITerms] {
    if {[dict exists $new_names [[$iterm getInst] getName]]} {
      set joined 1
      break
    }
  }
  if {$joined} {
    incr open_nets
  } else {
    $net setDoNotTouch 1
  }
}
# A start cell on an open net can take a buffer between it and its net, which OpenROAD cannot do to a dont_touch
# cell, so start cells stay free and nothing else of theirs may change: pin swaps, gate clones, buffer removal and Vt
# swaps are off. A start cell that the repair resizes keeps that size only where it fits in place (run record of
# ECO 1 trials: setting all 61 back left -78.2 ps), and a last pass sizes new cells only.
set start_masters [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
  }
}
puts "ECO repair scope: [dict size $new_names] new cells and $open_nets nets open"

set before [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
}

puts "ECO repair before"
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
foreach layer {M4 M6} {
  set_global_routing_layer_adjustment $layer $ring_layer_adjustment
}
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin
set repair_options {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_vt_swap}
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin {*}$repair_options
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_hold_setup_margin -max_buffer_percent 10 {*}$repair_options
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 10 {*}$repair_options

# START CELLS RESIZED
set resized {}
dict for {name master} $start_masters {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO repair removed start cell $name"
  }
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized [list $name $master [[$inst getMaster] getName]]
  }
}
# A resized start cell keeps its new size where that fits in its own place beside the other start cells (fill and
# decap aside, new cells being legalized after), so that it does not move; any other is set back.
set rows [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] || [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
set core [$block getCoreArea]
set kept 0
set set_back 0
foreach entry $resized {
  lassign $entry name master repaired_master
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set fits [expr {[$box xMax] <= [$core xMax]}]
  foreach other [expr {[dict exists $rows [$box yMin]] ? [dict get $rows [$box yMin]] : {}}] {
    lassign $other x0 x1 other_name
    if {$other_name ne $name && $x0 < [$box xMax] && $x1 > [$box xMin]} {
      set fits 0
      break
    }
  }
  if {$fits} {
    incr kept
    puts "  kept $name at $repaired_master (was $master)"
  } else {
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr set_back
    puts "  set back $name from $repaired_master to $master"
  }
}
puts "ECO repair start cells resized: [llength $resized], kept in place $kept, set back $set_back"

# With every start cell dont_touch, a last setup pass sizes only the new cells and the repair's buffers.
if {$set_back} {
  dict for {name master} $start_masters {
    [$block findInst $name] setDoNotTouch 1
  }
  repair_timing -setup -repair_tns 100 -setup_margin $setup_margin -sequence sizeup
  dict for {name master} $start_masters {
    [$block findInst $name] setDoNotTouch 0
  }
}

puts "ECO repair after"
report_worst_slack -max
report_worst_slack -min
report_tns

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# PLACEMENT
# The repair's cells and the resized new cells are legalized among the locked start cells, with fill and decap
# taken out and placed again.
set repaired {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![dict exists $new_names [$inst getName]]
      && ![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    lappend repaired $inst
  }
}
set fill_removed 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set fill_cells {}
foreach vt {L R SL} {
  foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
check_placement -verbose
puts "ECO repair cells: [llength $repaired]"

# ROUTES
set touched [dict create]
set changed $repaired
dict for {name place} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list {*}[$inst getLocation] [[$inst getMaster] getName]] ne $place} {
    if {$inst ne "NULL"} {
      lappend changed $inst
    }
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
global_route -end_incremental -congestion_report_file $flow_dir/eco1_repair_congestion.rpt
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO repair nets to route again: [dict size $touched]"
write_guides $flow_dir/eco1_repair.guide
global_connect
flow_check_supplies
flow_write_db eco1_repaired
