# ECO ON THE ROUTED DATABASE
# Setup and hold are repaired once more with parasitics extracted from the detailed routes, since the routed tree and
# wires move hold by tens of ps from the estimate at the tree stage. Only new and resized cells are placed again.
# After the repair the global router holds routes for every net (96,881 of them in a trial on the routed database of
# run route_first), so the detailed router routes the whole block again, and the stage takes about as long as the
# first detailed route.
set ::flow_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
read_db $flow_dir/route.odb
set ::clock_tree_built 1
flow_read_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells
set block [ord::get_db_block]
# Hold is repaired to some ps above sign-off's bar, which reads an extraction of the ECO's new detailed route: with a
# margin of 5 ps two scan paths stood at -2.9 ps at FF after it (run make_signoff_4c9c026).
set eco_hold_margin 10
# As at the tree stage, a first hold pass keeps each buffer off stages whose setup slack would fall within
# eco_hold_setup_margin ps of the buffer's delay, and a second pass without that bound mends what it left.
set eco_hold_setup_margin 30
# Slew is repaired to 10% inside Liberty's limit, the routed slews of run make_signoff_be8d317 being at most 10% over it.
# Setup is repaired to the flow's margin. The new detailed route after the repair took the worst setup from +1.2 to
# -37.7 ps in run make_signoff_4c9c026, and a 40 ps margin gave -54.4 ps after the new route on the same database
# (run eco_patches): the repair times the nets that it creates or changes without wires (no estimate beside the
# extracted SPEF), so a margin does not reach the cause.
set eco_setup_margin $setup_margin
set eco_slew_margin 10
# Test-enable nets of clock gates over the slew limit: groups of at most 8 pins within 30 um, each behind a BUFx4f.
set eco_enable_group 8
set eco_enable_span 30.0
set eco_enable_buffer BUFx4f_ASAP7_75t_SL

# EXTRACTION
# The kit's rules hold one RC corner, so one SPEF serves both timing corners.
define_process_corner -ext_model_index 0 X
proc eco_extract {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::flow_dir/$name.spef
  foreach corner $::flow_corners {
    read_spef -corner $corner $::flow_dir/$name.spef
  }
}
eco_extract eco_before
puts "ECO before"
report_worst_slack -max
report_worst_slack -min
report_tns

# SNAPSHOT
# Each cell's place and master, to find afterwards what the repair touched.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# CLOCK LEAVES
# A clock driver whose sink sees more than eco_clock_slew ps at SS is mended at its cause. Sign-off bounds clock pins
# at 60 ps at TT, and the routed pins near that bound read 4 to 16% more at SS (run eco_enable_routed); the tree stage
# splits leaves on its estimate, and in run make_signoff_f216b99 the routed wire still took 19 register pins over it.
# - A leaf buffer whose every sink lies more than eco_leaf_reach um away (Manhattan, cell origins) moves to their
#   centroid, with its dummy loads (inverters with no output, which the tree builder hangs on a leaf to balance it).
#   In run make_signoff_234d5bd the tree builder had left clkbuf_4_3__f_clk_rx_regs 47 to 58 um from all 7 of its
#   registers and clkbuf_3_4__f_clk_tx_regs 45 to 60 um from all 8 of its registers; upsized to BUFx16f they still
#   gave 78.3 and 60.3 ps at TT. Moved on that run's routed database (run eco_leaf_split), they gave 14.4 and 16.6 ps
#   at SS, and their registers' clock arrivals moved by +1.6 and +5.6 ps.
# - Any other driver (a leaf with near sinks, or a gate) takes the next size up. A copy of the buffer at its far
#   sinks' centroid, fed from its own input net, was tried in run eco_leaf_split and took 418 hold endpoints below
#   zero after the new route (worst -54.9 ps at FF): the repair had timed the copies without wires, and a copy at
#   the centroid of sinks on both sides of the buffer lengthened the path to some of them.
# - Every input on a clock net counts, buffers' and gates' as well as registers': release 1.0 had 248 buffer inputs and
#   the fab root mux's scan_clk input over 60 ps at TT, which the ECO did not look at (run clock_slews_release_1.0).
set eco_clock_slew 60.0
set eco_leaf_reach 25.0
set eco_clock_sizes {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
set eco_gate_sizes {ICGx2 ICGx4 ICGx6p67DC ICGx8DC}
set dbu [$block getDbUnitsPerMicron]

# The cells of the clock trees, from the clock ports through buffers, inverters, gates and the root muxes.
set clock_cells [dict create]
set pending [lmap port {core_clk fab_clk scan_clk} {[$block findBTerm $port] getNet}]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $clock_cells [$inst getName]] || ![regexp {^(BUF|INV|CKINV|ICG|AO22)} [[$inst getMaster] getName]]} continue
    dict set clock_cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
puts "clock-tree cells: [dict size $clock_cells]"

set clock_upsized 0
set clock_moved 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $clock_cells [$inst getName]]} continue
  if {![regexp {^(BUF|ICG)[^_]*_ASAP7_75t_(\w+)$} $master_name -> kind vt]} continue
  set sizes [expr {$kind eq "ICG" ? $eco_gate_sizes : $eco_clock_sizes}]
  set output [[$inst findITerm [expr {$kind eq "ICG" ? "GCLK" : "Y"}]] getNet]
  if {$output eq "NULL"} continue
  set worst 0.0
  set clock_sinks 0
  set far {}
  set near 0
  set dummies {}
  set leaf 1
  lassign [$inst getLocation] driver_x driver_y
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    set sink [$iterm getInst]
    set sink_master [$sink getMaster]
    if {[regexp {^(CK)?INV} [$sink_master getName]] && [[$sink findITerm Y] getNet] eq "NULL"} {
      lappend dummies $sink
      continue
    }
    if {[regexp {^(BUF|INV|CKINV)} [$sink_master getName]]} {
      set leaf 0
    }
    lassign [$sink getLocation] sink_x sink_y
    if {(abs($sink_x - $driver_x) + abs($sink_y - $driver_y)) / double($dbu) > $eco_leaf_reach} {
      lappend far $sink
    } else {
      incr near
    }
    incr clock_sinks
    set slew [get_property [get_pins "[$sink getName]/[[$iterm getMTerm] getName]"] slew_max_rise]
    set worst [expr {max($worst, $slew)}]
  }
  if {!$clock_sinks || $worst <= $eco_clock_slew} continue
  if {$kind eq "BUF" && $leaf && [llength $far] && !$near} {
    set sum_x 0
    set sum_y 0
    foreach sink $far {
      lassign [$sink getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $far]}]
    set y [expr {$sum_y / [llength $far]}]
    foreach cell [concat [list $inst] $dummies] {
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
    incr clock_moved
    puts [format "clock leaf %s (%s): %.1f ps at a sink, moved to its %d sinks at %.1f %.1f" [$inst getName] \
      $master_name $worst [llength $far] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    continue
  }
  set size [lindex [split $master_name _] 0]
  set next [lindex $sizes [expr {[lsearch -exact $sizes $size] + 1}]]
  if {[lsearch -exact $sizes $size] < 0 || $next eq ""} {
    puts [format "clock driver %s (%s): %.1f ps at a sink, no larger size" [$inst getName] $master_name $worst]
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster ${next}_ASAP7_75t_$vt]
  incr clock_upsized
  puts [format "clock driver %s: %s to %s for %.1f ps at a sink" [$inst getName] $master_name $next $worst]
}
puts "clock drivers upsized: $clock_upsized, leaves moved: $clock_moved"

# EARLY LEAVES
# The sizing above brings some leaves earlier after the tree stage padded them; in run make_signoff_026a4ba the
# earliest core sinks came about 15 ps earlier in the ECO (run cts_far_leaves). A leaf driver whose earliest sink lies
# more than eco_skew_floor ps below its domain's latest sink gets a pad buffer ahead of its clock input at its own
# place, one round at a time, on the routed extraction. The floor is 5 ps inside the skew limit of 80 ps; on release
# 1.0's routed database this took the core skew at SS from 109.0 to 85.4 ps (run eco_leaf_pads). Arrivals are the
# functional ones: scan_clk stops at the root muxes while the leaves are measured.
source [file join [file dirname [info script]] trunk.tcl]
set eco_skew_floor 75.0
set eco_pad_rounds 3
set eco_pad_buffer BUFx4_ASAP7_75t_SL
set eco_pads 0
set_case_analysis 0 [get_ports scan_mode]
for {set round 0} {$round < $eco_pad_rounds} {incr round} {
  set domains [dict create core {} fab {}]
  dict for {branch entries} [trunk_branch_arrivals] {
    dict lappend domains [expr {$branch eq "fab" ? "fab" : "core"}] {*}$entries
  }
  set padded_now 0
  dict for {domain entries} $domains {
    set floor [expr {[tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]] - $eco_skew_floor}]
    set drivers [dict create]
    foreach entry $entries {
      set iterm [sta::sta_to_db_pin [get_pins [lindex $entry 0]]]
      dict lappend drivers [[[$iterm getNet] getFirstOutput] getInst] [lindex $entry 1]
    }
    dict for {driver values} $drivers {
      if {[tcl::mathfunc::min {*}$values] >= $floor} continue
      set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
      lassign [$driver getLocation] x y
      incr eco_pads
      incr padded_now
      insert_buffer -buffer_cell $eco_pad_buffer -load_pins [list "[$driver getName]/$input"] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_leaf_pad_$eco_pads -net_name eco_leaf_pad_$eco_pads
    }
    puts [format "early leaves round %d, %s: floor %.1f ps" $round $domain $floor]
  }
  puts "early leaves round $round: $padded_now pads"
  if {!$padded_now} break
}
puts "early leaf pads: $eco_pads"
unset_case_analysis [get_ports scan_mode]

# SRAM CLOCKS
# Useful skew, on purpose: an SRAM with one clock pin whose inputs' setup slack lies below eco_sram_setup ps, while the
# hold at its inputs keeps more than eco_sram_hold_room ps and the paths from its outputs more than
# eco_sram_output_room ps of setup, gets one pad ahead of the clock input of the gate that drives its clock pin alone,
# so that its clock arrives later by the pad's delay, which is smaller at FF than at SS. On the routed database of run
# make_signoff_fd2acf9 the worst setup path (+13.4 ps at SS) ran from the read-bank register to reorder bank 0's write
# data; at sign-off banks 0 and 1 read 13.4 and 14.9 ps of setup at their inputs, 40.4 and 45.2 ps of hold at FF and
# 287.0 and 331.7 ps of setup from their outputs, and their clocks arrived at 308.4 and 307.3 ps at SS, within 0.2 ps
# of the launching register's (run cts_layers). Slacks are read on the routed extraction under the flow's
# constraints, both modes' clocks together.
set eco_sram_setup 35.0
set eco_sram_hold_room 30.0
set eco_sram_output_room 60.0
set eco_sram_pad_buffer BUFx4_ASAP7_75t_SL
set eco_sram_pads 0
proc eco_slack {paths} {
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_iterm [$inst findITerm clk]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
  set name [$inst getName]
  set inputs {}
  foreach pin [get_pins -quiet $name/*] {
    if {[get_property $pin direction] eq "input" && ![string match */clk [get_full_name $pin]]} {
      lappend inputs $pin
    }
  }
  if {![llength $inputs]} {
    error "SRAM [$inst getName]: no input pins found"
  }
  set setup_in [eco_slack [find_timing_paths -to $inputs -path_delay max]]
  set hold_in [eco_slack [find_timing_paths -to $inputs -path_delay min]]
  set setup_out [eco_slack [find_timing_paths -from [get_pins $name/clk] -path_delay max]]
  if {$setup_in eq "" || $hold_in eq "" || $setup_out eq ""} {
    error "SRAM [$inst getName]: no timed path to its inputs or from its clock"
  }
  set clock_net [$clock_iterm getNet]
  set gate [[$clock_net getFirstOutput] getInst]
  set sinks [llength [lmap iterm [$clock_net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : 1}}]]
  set verdict "no pad"
  if {$setup_in < $eco_sram_setup && $hold_in > $eco_sram_hold_room && $setup_out > $eco_sram_output_room} {
    if {$sinks != 1} {
      set verdict "no pad: its clock net has $sinks sinks"
    } else {
      set input [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]
      lassign [$gate getLocation] x y
      incr eco_sram_pads
      insert_buffer -buffer_cell $eco_sram_pad_buffer -load_pins [list "[$gate getName]/$input"] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_sram_pad_$eco_sram_pads -net_name eco_sram_pad_$eco_sram_pads
      set verdict [format "pad ahead of %s/%s, then %.1f, %.1f and %.1f ps" [$gate getName] $input \
        [eco_slack [find_timing_paths -to $inputs -path_delay max]] \
        [eco_slack [find_timing_paths -to $inputs -path_delay min]] \
        [eco_slack [find_timing_paths -from [get_pins $name/clk] -path_delay max]]]
    }
  }
  puts [format "SRAM %s: setup to inputs %.1f ps, hold at inputs %.1f ps, setup from outputs %.1f ps: %s" \
    [$inst getName] $setup_in $hold_in $setup_out $verdict]
}
puts "SRAM clock pads: $eco_sram_pads"

# REPAIR
# The global router keeps the routing stage's reserves and follows the repair's changes.
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
foreach layer {M4 M6} {
  set_global_routing_layer_adjustment $layer $ring_layer_adjustment
}
global_route -start_incremental
# The routed wires leave a few long nets over the slew limit, which the estimate before routing did not show; the
# margin keeps them under it after the new detailed route.
repair_design -slew_margin $eco_slew_margin

# TEST-ENABLE NETS
# The copies of a fine-grained gate share its scan_en net, which then spans up to 110 um; repair_design leaves the
# nets that feed clock gates' enables alone, and in run make_signoff_4c9c026 16 gate test-enable pins stood at up to
# 378 ps against 320 after it. Each such net with a pin over the margin's slew has its loads cut at the median across
# the wider side of their box until each group has at most eco_enable_group pins within eco_enable_span um, each
# group behind a buffer at its centre.
proc eco_enable_groups {terms} {
  set xs [lmap iterm $terms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $terms {lindex [[$iterm getInst] getLocation] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $terms] <= 1 || ([llength $terms] <= $::eco_enable_group && ($width + $height) / double($::dbu) <= $::eco_enable_span)} {
    return [list $terms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set ordered [lmap entry [lsort -integer -index 0 [lmap iterm $terms {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]] {lindex $entry 1}]
  set split [expr {[llength $ordered] / 2}]
  return [concat [eco_enable_groups [lrange $ordered 0 [expr {$split - 1}]]] [eco_enable_groups [lrange $ordered $split end]]]
}
set dbu [$block getDbUnitsPerMicron]
set enable_limit [expr {320.0 * (1.0 - $eco_slew_margin / 100.0)}]
set enable_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  foreach pin {SE ENA} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] in $enable_nets} continue
    if {[get_property [get_pins "[$inst getName]/$pin"] slew_max_rise] > $enable_limit} {
      lappend enable_nets [$net getName]
    }
  }
}
set enable_buffers 0
foreach name $enable_nets {
  set net [$block findNet $name]
  set terms [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  foreach group [eco_enable_groups $terms] {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    incr enable_buffers
    insert_buffer -buffer_cell $eco_enable_buffer \
      -load_pins [lmap iterm $group {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] \
      -location [list [expr {$sum_x / [llength $group] / double($dbu)}] [expr {$sum_y / [llength $group] / double($dbu)}]] \
      -buffer_name eco_enable_$enable_buffers -net_name eco_enable_$enable_buffers
  }
}
puts "test-enable nets split: [llength $enable_nets], buffers $enable_buffers"
repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_hold_setup_margin -max_buffer_percent 10
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 10

# PLACEMENT
# Cells that the repair left alone are locked, so that the legalizer moves only the new, moved and resized ones.
set touched 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    incr touched
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTES
# The new and moved cells' nets are routed globally; then every net's old detailed wires go, and the detailed router
# routes the whole block from the global routes.
global_route -end_incremental -congestion_report_file $flow_dir/eco_congestion.rpt -allow_congestion
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO cells new or resized $touched, detailed wires removed from $rerouted nets"

# HAND-OVER
# The detailed route runs in a session of its own (flow/eco_route.tcl) from the guides written here, as the route
# stage does, and that session writes its database before it extracts parasitics (see there).
write_guides $flow_dir/eco.guide
global_connect
flow_check_supplies
flow_write_db eco_placed

