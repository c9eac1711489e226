# CLOCK TRUNK MEASURES
# Shared by the clock tree stage and the trunk report: the sinks of each branch, their clock arrivals and the
# registers at ports. Arrivals are the timer's latest rising arrival in ps, with the loaded corner and derates.

# The hub gates, their copies and the fab root mux, each heading one group of its branch. A region's own gate
# heads the group named after the region; each copy heads the group named by its suffix.
proc trunk_group_heads {} {
  set heads {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {u_gate_(\w+)\.u_icg(_(\w+))?$} $name -> region - suffix] && [string match ICG* $master]} {
      dict set heads [expr {$suffix eq "" ? $region : "${region}_$suffix"}] $inst
    } elseif {[string match *u_mux_fab.* $name] && [string match AO22* $master]} {
      dict set heads fab $inst
    }
  }
  return $heads
}

proc trunk_group_region {group} {
  foreach region [concat $::core_regions fab] {
    if {$group eq $region || [string match ${region}_* $group]} {
      return $region
    }
  }
  error "group $group belongs to no region"
}

# The hub gate of each region and the fab root mux.
proc trunk_branch_heads {} {
  set heads {}
  dict for {group inst} [trunk_group_heads] {
    if {$group eq [trunk_group_region $group]} {
      dict set heads $group $inst
    }
  }
  if {[dict size $heads] != 6} {
    error "expected five hub gates and the fab root mux, found [dict keys $heads]"
  }
  return $heads
}

# The output net of a head or tree cell.
proc trunk_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Clock pins of the registers and macros below a net, through buffers, inverters and fine-grained gates; the tree
# builder's dummy loads (CKINVDC) end there.
proc trunk_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      if {[regexp {^(BUF|INV|ICG|CKINV)} $master_name]} {
        set output [trunk_output_net $inst]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[$master isBlock] || [$master isSequential]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      } else {
        error "clock net [$current getName] reaches [$inst getName] ($master_name), which is neither tree cell nor sink"
      }
    }
  }
  return $sinks
}

proc trunk_arrival {pin_name} {
  set pin [get_pins $pin_name]
  if {$pin eq ""} {
    error "no pin $pin_name"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e6} {
    error "no clock arrival at $pin_name"
  }
  return $arrival
}

# Group name -> list of {pin arrival}.
proc trunk_group_arrivals {} {
  set arrivals {}
  dict for {group head} [trunk_group_heads] {
    set entries {}
    foreach pin [trunk_sinks [trunk_output_net $head]] {
      lappend entries [list $pin [trunk_arrival $pin]]
    }
    dict set arrivals $group $entries
  }
  return $arrivals
}

# Branch name -> list of {pin arrival}, over all groups of the branch.
proc trunk_branch_arrivals {} {
  set arrivals {}
  foreach branch [concat $::core_regions fab] {
    dict set arrivals $branch {}
  }
  dict for {group entries} [trunk_group_arrivals] {
    dict lappend arrivals [trunk_group_region $group] {*}$entries
  }
  return $arrivals
}

proc trunk_mean {entries} {
  set sum 0.0
  foreach entry $entries {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  return [expr {$sum / max(1, [llength $entries])}]
}

proc trunk_spread {entries} {
  set values [lmap entry $entries {lindex $entry 1}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Registers whose data comes from or goes to a port of the given list, as clock pin names; macros and clock gates
# are left out. The
# timer's worst path to each endpoint from the inputs, and up to four paths to each output, name them.
proc trunk_port_registers {ports} {
  set registers {}
  set inputs [get_ports $ports -filter "direction == input"]
  set outputs [get_ports $ports -filter "direction == output"]
  set pins {}
  if {[llength $inputs]} {
    foreach path_end [find_timing_paths -from $inputs -group_path_count 1000000 -endpoint_path_count 1] {
      lappend pins [[$path_end path] pin]
    }
  }
  if {[llength $outputs]} {
    foreach path_end [find_timing_paths -to $outputs -group_path_count 1000000 -endpoint_path_count 4] {
      lappend pins [[[$path_end path] start_path] pin]
    }
  }
  foreach pin $pins {
    set inst [get_cells -quiet -of_objects $pin]
    if {$inst eq "" || [string match ICG* [get_property $inst ref_name]]} continue
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {$clock_pin eq ""} continue
    lappend registers [get_full_name $clock_pin]
  }
  return [lsort -unique $registers]
}

# A point inside a macro, or within 3 um of one, moves to the nearest point outside.
proc outside_macros {x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set margin [expr {round(3.0 * $dbu)}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x_low [expr {[$box xMin] - $margin}]
    set x_high [expr {[$box xMax] + $margin}]
    set y_low [expr {[$box yMin] - $margin}]
    set y_high [expr {[$box yMax] + $margin}]
    if {$x < $x_low || $x > $x_high || $y < $y_low || $y > $y_high} continue
    set moves [list \
      [list [expr {$x - $x_low}] $x_low $y] \
      [list [expr {$x_high - $x}] $x_high $y] \
      [list [expr {$y - $y_low}] $x $y_low] \
      [list [expr {$y_high - $y}] $x $y_high]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}
