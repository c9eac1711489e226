# FUNCTIONAL ECO 1 ON THE ROUTED DATABASE
# The patch that flow/eco_cones.py wrote from the two synthesized netlists is applied to release 1.2's final
# database: new gates and registers, changed register inputs, and a sweep of the gates that then drive nothing.
# Every start cell is locked while the new ones are legalized, and only nets whose pins changed lose their wires.
set ::flow_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(ECO1_START)
set ::clock_tree_built 1
flow_read_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO1_PATCH)

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}
set scan_enable [[$block findBTerm scan_en] getNet]

# REFERENCES
# A reference is {port NAME} or {driver INSTANCE PIN}; an output pin without a net gets one.
set eco_nets 0
proc eco_net {reference} {
  lassign $reference kind name pin
  set block [ord::get_db_block]
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "ECO reference to port $name, which has no net"
    }
    return [$bterm getNet]
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO reference to $name/$pin, which is not in the database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO reference to $name/$pin, which has no such pin"
  }
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $block eco1_net_[incr ::eco_nets]]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# The global router keeps the route stage's reserves and follows every net that the patch touches.
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
foreach layer {M4 M6} {
  set_global_routing_layer_adjustment $layer $ring_layer_adjustment
}
global_route -start_incremental

# NEW CELLS
foreach cell $eco_cells {
  lassign $cell name master output pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "ECO cell $name of $master not created"
  }
  [$inst findITerm $output] connect [odb::dbNet_create $block eco1_net_[incr eco_nets]]
}
foreach flop $eco_flops {
  lassign $flop name master data partners
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "ECO register $name of $master not created"
  }
  [$inst findITerm QN] connect [odb::dbNet_create $block eco1_net_[incr eco_nets]]
  [$inst findITerm SE] connect $scan_enable
}
foreach cell $eco_cells {
  lassign $cell name master output pins
  set inst [$block findInst $name]
  foreach entry $pins {
    lassign $entry pin reference
    [$inst findITerm $pin] connect [eco_net $reference]
  }
}
foreach flop $eco_flops {
  lassign $flop name master data partners
  [[$block findInst $name] findITerm D] connect [eco_net $data]
}

# CHANGED INPUTS
set released {}
set changed_pins 0
foreach entry $eco_reconnect {
  lassign $entry name pin reference
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO register $name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  set net [eco_net $reference]
  if {[$iterm getNet] ne "NULL"} {
    lappend released [[$iterm getNet] getName]
    $iterm disconnect
  }
  $iterm connect $net
  incr changed_pins
}
puts "ECO cells created: [llength $eco_cells] gates, [llength $eco_flops] registers; register inputs moved: $changed_pins"

# SWEEP
# A start gate, buffer or tie cell whose output no longer reaches a pin or port goes, and its inputs are looked at
# in turn. Registers, clock gates and macros stay.
set swept {}
set pending $released
while {[llength $pending]} {
  set net [$block findNet [lindex $pending end]]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL"} continue
  if {[llength [$net getBTerms]]} continue
  set loads 0
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads} continue
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF|ICG|DHL|DLL|fake)} $master] || ![dict exists $start_cells [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [[$iterm getNet] getName]
      }
    }
    lappend swept [list [$inst getName] $master]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}
puts "ECO cells swept: [llength $swept]"
set report [open $::env(ECO1_REPORT) w]
foreach entry $swept {
  puts $report "swept $entry"
}

# PLACEMENT
# Each new cell starts at the median place of the start cells that it reaches through eco_place_depth new gates, or
# more until it reaches one, and through new registers only where it reaches none otherwise, nets of more than
# eco_place_fanout pins left out. A new register is thus placed by the start logic
# around its own cone, and not pulled along a chain of new registers. Fill and decap give way: they are removed and
# placed again after the legalizer, and every start cell stays locked in place meanwhile.
set eco_place_fanout 24
set eco_place_depth 4
set new_cells [concat [lmap cell $eco_cells {$block findInst [lindex $cell 0]}] [lmap flop $eco_flops {$block findInst [lindex $flop 0]}]]
set new_gates [dict create]
foreach cell $eco_cells {
  dict set new_gates [lindex $cell 0] 1
}
# A start net that spreads over the block through buffers, or has more than eco_wide_loads loads (a reset, say), does
# not pull: each new load joins the nearest branch of its tree after legalization (BRANCHES below).
set eco_wide_loads 8
set start_nets [dict create]
foreach net [$block getNets] {
  set loads 0
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      if {![dict exists $new_gates [$inst getName]] && [dict exists $start_cells [$inst getName]]} {
        incr loads
        if {[string match BUF* [[$inst getMaster] getName]]} {
          set buffered 1
        }
      }
    }
  }
  if {$buffered || $loads > $eco_wide_loads} {
    dict set start_nets [$net getName] 1
  }
}
set places [dict create]
foreach inst $new_cells {
  set xs {}
  set ys {}
  set count 0
  set through $new_gates
  for {set pass 0} {$pass < 2 && !$count} {incr pass} {
  set seen [dict create [$inst getName] 1]
  set front [list $inst]
  for {set depth 0} {($depth < $eco_place_depth || !$count) && [llength $front]} {incr depth} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL} || [llength [$net getITerms]] > $eco_place_fanout
            || [dict exists $start_nets [$net getName]]} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          set name [$neighbour getName]
          if {[dict exists $seen $name]} continue
          dict set seen $name 1
          if {[dict exists $start_cells $name]} {
            lassign [$neighbour getLocation] x y
            lappend xs $x
            lappend ys $y
            incr count
          } elseif {[dict exists $through $name]} {
            lappend next $neighbour
          }
        }
      }
    }
    set front $next
  }
  set through [dict merge $new_gates [dict create {*}[concat {*}[lmap flop $eco_flops {list [lindex $flop 0] 1}]]]]
  }
  if {!$count} {
    error "ECO cell [$inst getName] reaches no start cell"
  }
  set middle [expr {$count / 2}]
  dict set places [$inst getName] [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

# The bits of one new register (a counter) stand together, at the median of their own places.
set stems [dict create]
foreach flop $eco_flops {
  set name [lindex $flop 0]
  regsub {\\\[.*$} $name {} stem
  dict lappend stems $stem $name
}
dict for {stem names} $stems {
  if {[llength $names] < 2} continue
  set middle [expr {[llength $names] / 2}]
  set x [lindex [lsort -integer [lmap name $names {lindex [dict get $places $name] 0}]] $middle]
  set y [lindex [lsort -integer [lmap name $names {lindex [dict get $places $name] 1}]] $middle]
  foreach name $names {
    dict set places $name [list $x $y]
  }
  puts "ECO register $stem: [llength $names] bits placed together"
}
# Then each new gate moves, over eco_place_rounds rounds, to the mean place of all its neighbours on nets that pull,
# new cells at their places of the round before, so that the new gates gather between their registers. The new
# registers stay where their own start logic put them.
set eco_place_rounds 20
for {set round 0} {$round < $eco_place_rounds} {incr round} {
  set next_places $places
  foreach inst $new_cells {
    if {![dict exists $new_gates [$inst getName]]} continue
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL} || [llength [$net getITerms]] > $eco_place_fanout
          || [dict exists $start_nets [$net getName]]} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set name [$neighbour getName]
        if {$neighbour eq $inst} continue
        if {[dict exists $places $name]} {
          lassign [dict get $places $name] x y
        } elseif {[dict exists $start_cells $name]} {
          lassign [$neighbour getLocation] x y
        } else {
          continue
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      dict set next_places [$inst getName] [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
    } else {
      dict set next_places [$inst getName] [dict get $places [$inst getName]]
    }
  }
  set places $next_places
}

foreach inst $new_cells {
  $inst setLocation {*}[dict get $places [$inst getName]]
  $inst setPlacementStatus PLACED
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
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0.0
foreach inst $new_cells {
  lassign [dict get $places [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  set moved [expr {max($moved, (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu))}]
}
puts [format "ECO cells legalized: %d, largest move %.1f um; fill and decap removed: %d" [llength $new_cells] $moved $fill_removed]

# BRANCHES
# Each new cell's input on a wide start net moves to the net of that net's buffer tree, through non-inverting
# buffers, whose driver lies nearest to it, each buffer level counting as eco_branch_level um more: a level is about
# 100 ps at SS, as much as that length of a signal wire with its load.
set eco_branch_level 40.0
proc eco_branches {net} {
  set branches [list [list $net 0]]
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] current depth
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]] || ![dict exists $::start_cells [$inst getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend branches [list $output [expr {$depth + 1}]]
        lappend pending [list $output [expr {$depth + 1}]]
      }
    }
  }
  return $branches
}
set moved_inputs 0
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $start_nets [$net getName]]} continue
    set best $net
    set best_distance 1e30
    foreach entry [eco_branches $net] {
      lassign $entry branch depth
      set driver [$branch getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [[$driver getInst] getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y) + $depth * $eco_branch_level * $dbu}]
      if {$distance < $best_distance} {
        set best $branch
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr moved_inputs
    }
  }
}
puts "ECO inputs moved to a nearer branch of their tree: $moved_inputs"

# CLOCKS
# A new register joins the leaf net of one of its clock's start registers whose leaf driver lies within
# eco_leaf_reach um, the nearest, if that leaf stays within eco_leaf_loads sinks; leaf gates of release 1.2 drive up
# to 16 registers. Registers with no such leaf get leaf gates of their own, copies of the nearest leaf gate of their
# clock on its tree net, at most eco_leaf_loads registers each, at their registers' mean place. They are named as the
# tree stage names its leaf gates, whose enables the constraints declare unknown so that OpenSTA passes their clock.
set eco_leaf_loads 16
set eco_leaf_reach 25.0
proc eco_sinks {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : 1}}]]
}
set homeless {}
foreach flop $eco_flops {
  lassign $flop name master data partners
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set best "NULL"
  set best_distance 1e30
  set nearest "NULL"
  set nearest_distance 1e30
  foreach partner $partners {
    set net [[[$block findInst $partner] findITerm CLK] getNet]
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $nearest_distance && [string match ICG* [[$driver getMaster] getName]]} {
      set nearest $driver
      set nearest_distance $distance
    }
    if {[eco_sinks $net] >= $eco_leaf_loads || $distance / double($dbu) > $eco_leaf_reach} continue
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    if {$nearest eq "NULL"} {
      error "ECO register $name: its clock has no leaf gate"
    }
    lappend homeless [list $inst $nearest]
    continue
  }
  [$inst findITerm CLK] connect $best
  puts [format "ECO register %s on leaf %s, %.1f um from its driver" $name [$best getName] [expr {$best_distance / double($dbu)}]]
  puts $report "clock $name [$best getName]"
}

# Registers without a leaf, by template gate, then in groups along x
set eco_leaf_gates 0
set leaf_gates {}
set by_template [dict create]
foreach entry $homeless {
  lassign $entry inst template
  dict lappend by_template [$template getName] $inst
}
dict for {template_name insts} $by_template {
  set template [$block findInst $template_name]
  set count [expr {([llength $insts] + $eco_leaf_loads - 1) / $eco_leaf_loads}]
  set ordered [lmap entry [lsort -integer -index 0 [lmap inst $insts {list [lindex [$inst getLocation] 0] $inst}]] {lindex $entry 1}]
  set size [expr {([llength $ordered] + $count - 1) / $count}]
  for {set first 0} {$first < [llength $ordered]} {incr first $size} {
    set group [lrange $ordered $first [expr {$first + $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach inst $group {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set gate_name clock_leaf_gate_eco1_[incr eco_leaf_gates]
    set gate [odb::dbInst_create $block [$template getMaster] $gate_name]
    foreach pin {CLK ENA SE} {
      [$gate findITerm $pin] connect [[$template findITerm $pin] getNet]
    }
    set leaf [odb::dbNet_create $block clock_leaf_net_eco1_$eco_leaf_gates]
    $leaf setSigType CLOCK
    [$gate findITerm GCLK] connect $leaf
    $gate setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $gate setPlacementStatus PLACED
    foreach inst $group {
      [$inst findITerm CLK] connect $leaf
      puts $report "clock [$inst getName] [$leaf getName]"
    }
    lappend new_cells $gate
    lappend leaf_gates $gate
    puts "ECO leaf gate $gate_name ([[$template getMaster] getName]) on [[[$template findITerm CLK] getNet] getName], [llength $group] registers"
  }
}
if {$eco_leaf_gates} {
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# SCAN
# A new register enters the chain after the nearest register on its own leaf, or of its clock where its leaf is
# new: it takes the scan input of that register's successor, and the successor takes its output.
proc scan_successor {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        return [list $net $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        return [list $net $iterm]
      }
      if {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return {}
}
foreach flop $eco_flops {
  set inst [$block findInst [lindex $flop 0]]
  set leaf [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  set best "NULL"
  set best_distance 1e30
  foreach iterm [$leaf getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || ![string match SDFH* [[$other getMaster] getName]]} continue
    if {[[$other findITerm SI] getNet] eq "NULL"} continue
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    foreach partner [lindex $flop 3] {
      set other [$block findInst $partner]
      if {[[$other findITerm SI] getNet] eq "NULL"} continue
      lassign [$other getLocation] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    error "ECO register [$inst getName]: no chained register of its clock"
  }
  set successor [scan_successor [[$best findITerm QN] getNet]]
  if {![llength $successor]} {
    error "ECO register [$inst getName]: the chain after [$best getName] leads nowhere"
  }
  lassign $successor net term
  set output [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $net
  if {[string match *dbBTerm* $term]} {
    $term disconnect
    $term connect $output
    set next [$term getName]
  } else {
    $term disconnect
    $term connect $output
    set next [[$term getInst] getName]
  }
  puts $report "scan [$inst getName] after [$best getName] before $next"
}

# FILL
set fill_cells {}
foreach vt {L R SL} {
  foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
check_placement -verbose

# ROUTES
# Nets whose pins changed are routed globally again and lose their detailed wires; every other net keeps its wires
# for the detailed router.
set touched [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
foreach name $released {
  if {[$block findNet $name] ne "NULL"} {
    dict set touched $name 1
  }
}
global_route -end_incremental -congestion_report_file $flow_dir/eco1_congestion.rpt
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
  puts $report "rerouted $name"
}
puts "ECO nets to route again: $rerouted"
close $report

write_guides $flow_dir/eco1.guide
global_connect
flow_check_supplies
flow_write_db eco1_placed
