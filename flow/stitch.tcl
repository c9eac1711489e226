source [file join [file dirname [info script]] setup.tcl]
read_db $flow_dir/place.odb
flow_read_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK BRANCHES
# Each scan flop is traced up its clock net, through fine-grained gates and buffers, to the hub gate or root mux that
# heads its branch. Chains then follow domains and, as far as their lengths allow, branches.
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    set name [$source getName]
    if {[regexp {u_gate_(\w+)} $name -> region] && [string match ICG* [[$source getMaster] getName]]} {
      return $region
    }
    if {[string match *u_mux_fab* $name]} {
      return fab
    }
    if {[string match *u_mux_core* $name]} {
      return root
    }
    set net [[$source findITerm [expr {[string match ICG* [[$source getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  return ""
}

set branches {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set branch [clock_branch $inst]
  if {$branch eq ""} {
    error "scan flop [$inst getName] has no traceable clock branch"
  }
  dict lappend branches $branch $inst
}
dict for {branch insts} $branches {
  puts [format "branch %-8s %6d scan flops" $branch [llength $insts]]
}
if {[dict exists $branches root]} {
  error "[llength [dict get $branches root]] scan flops hang on the core root ahead of the hub gates"
}

# CHAIN ORDER
# Inside a branch the flops run in a serpentine over 10 um columns, west to east, so that each link is short.
set column_width [expr {10.0 * $dbu}]
proc serpentine {insts} {
  global column_width
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {int($x / $column_width)}]
    set rank [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $rank $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Core chains 0 to 5 take the five core branches in turn from west to east (transmit, always-on, receive, reorder,
# merge); fab chains 6 and 7 share the fab branch. Each domain's flops are cut into chains of equal length.
set domains [list \
  [list {0 1 2 3 4 5} {tx on rx reorder merge}] \
  [list {6 7} {fab}]]
set chains {}
foreach domain $domains {
  lassign $domain indices domain_branches
  set ordered {}
  foreach branch $domain_branches {
    if {[dict exists $branches $branch]} {
      lappend ordered {*}[serpentine [dict get $branches $branch]]
    }
  }
  set total [llength $ordered]
  set count [llength $indices]
  set start 0
  foreach index $indices {
    set end [expr {($index - [lindex $indices 0] + 1) * $total / $count}]
    dict set chains $index [lrange $ordered $start [expr {$end - 1}]]
    set start $end
  }
}

# SYNCHRONIZERS
# No chain may begin or end on a synchronizer flop, whose output must feed nothing but its next stage and the scan
# path; such a flop moves one place inward.
proc is_synchronizer {inst} {
  return [string match *u_sync_* [$inst getName]]
}

dict for {index chain} $chains {
  foreach position {0 end} {
    set limit [llength $chain]
    set step 0
    while {[is_synchronizer [lindex $chain $position]]} {
      incr step
      if {$step >= $limit} {
        error "chain $index holds only synchronizer flops"
      }
      set inner [expr {$position eq "0" ? $step : [llength $chain] - 1 - $step}]
      set moved [lindex $chain $position]
      set chain [lreplace $chain $position $position [lindex $chain $inner]]
      set chain [lreplace $chain $inner $inner $moved]
    }
  }
  dict set chains $index $chain
}

# STITCHING
# Each scan input feeds the first flop; each flop's QN feeds the next one's SI, so the data inverts at every flop;
# the last QN drives the scan output in place of the tie cell that the RTL's constant left there.
proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $pin connect $net
  }
  return $net
}

# A net left with no load loses its driver, and the driver's input net is judged the same way; only buffers and tie
# cells may go so.
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set loads {}
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $loads]} {
    return
  }
  foreach inst $drivers {
    set master_name [[$inst getMaster] getName]
    if {![string match BUF* $master_name] && ![string match TIE* $master_name]} {
      error "[$inst getName] ($master_name) drove a scan output; only a buffer or tie cell may"
    }
    set input_net ""
    if {[string match BUF* $master_name]} {
      set input_net [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
    if {$input_net ne "" && $input_net ne "NULL"} {
      remove_dead_driver $input_net
    }
  }
  odb::dbNet_destroy $net
}

dict for {index chain} $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      error "scan input of [$inst getName] is already connected"
    }
    $scan_input connect $net
    set net [output_net $inst]
  }

  # Synthesis drives each constant output through a buffer of its own from a shared tie cell; both go once unused.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    remove_dead_driver $old_net
  }
  $scan_out connect $net
  puts [format "chain %d: %d flops, first %s, last %s" $index [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}

# CHECKS
# Every scan flop sits on exactly one chain, and every SI pin is connected.
set stitched 0
dict for {index chain} $chains {
  incr stitched [llength $chain]
}
set flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr flops
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    error "scan flop [$inst getName] is on no chain"
  }
}
if {$stitched != $flops} {
  error "$stitched flops stitched of $flops"
}
puts "scan chains: $flops flops on [dict size $chains] chains"
global_connect
flow_check_supplies
flow_check_constrained
flow_write_db stitch
write_verilog $flow_dir/stitch.v
