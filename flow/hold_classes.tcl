# Hold buffers are traced against the flow's own constraints, under which repair_timing made them. The fast corner
# alone is loaded, since hold is repaired there.
set ::flow_corners {fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] trunk.tcl]
set database $::env(HOLD_DB)
read_db $database
set ::clock_tree_built 1
flow_read_sdc
set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]
if {$spef ne ""} {
  read_spef $spef
  set wires "extracted from $spef"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_estimate_layer
  estimate_parasitics -placement
  set wires "estimated from placement"
}
report_worst_slack -min

# HOLD BUFFERS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

set holds {}
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  incr cell_count
  if {![[$inst getMaster] isBlock]} {
    set cell_area [expr {$cell_area + [area $inst]}]
  }
  if {[is_hold $inst]} {
    lappend holds $inst
  }
}
puts "HOLD CLASSES database $database, fast corner, flow SDC, wires $wires"
if {![llength $holds]} {
  puts "HOLD CLASSES FAIL: no cell named hold* in $database"
  exit 1
}

# CLOCK LEAVES AND BRANCHES
set branch_of {}
set clock_pin_of {}
dict for {group head} [trunk_group_heads] {
  set branch [trunk_group_region $group]
  foreach sink [trunk_sinks [trunk_output_net $head]] {
    regexp {^(.*)/([^/]+)$} $sink -> inst_name pin_name
    dict set branch_of $inst_name $branch
    dict set clock_pin_of $inst_name $pin_name
  }
}

# A clock gate's branch is that of the registers below it.
proc branch {inst} {
  set name [$inst getName]
  if {[dict exists $::branch_of $name]} {
    return [dict get $::branch_of $name]
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    foreach sink [trunk_sinks [trunk_output_net $inst]] {
      regexp {^(.*)/[^/]+$} $sink -> sink_name
      if {[dict exists $::branch_of $sink_name]} {
        return [dict get $::branch_of $sink_name]
      }
    }
  }
  return ""
}

proc domain {branch} {
  return [expr {$branch eq "fab" ? "fab" : "core"}]
}

proc clock_arrival {inst} {
  set pin [sta::find_pin "[$inst getName]/[dict get $::clock_pin_of [$inst getName]]"]
  return [get_property $pin arrival_max_rise]
}

proc leaf_net {inst} {
  return [[$inst findITerm [dict get $::clock_pin_of [$inst getName]]] getNet]
}

# TRACING
# Past the hold buffers a path may run through logic; each step then takes the pin with the worst hold slack, which
# is where the worst hold path through the chain runs.
proc hold_slack {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set slack [expr {$pin eq "NULL" ? "" : [get_property $pin slack_min]}]
  return [expr {[string is double -strict $slack] ? $slack : 1e30}]
}

proc worst_iterm {iterms} {
  set worst ""
  set worst_slack 1e31
  foreach iterm $iterms {
    set slack [hold_slack $iterm]
    if {$slack < $worst_slack} {
      set worst $iterm
      set worst_slack $slack
    }
  }
  return $worst
}

proc signal_iterms {inst direction} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {$direction eq "in" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        lappend iterms $iterm
      }
    }
  }
  return $iterms
}

# Start: {port name}, {flop inst}, {macro inst} or {constant inst}.
proc launch_point {net} {
  for {set step 0} {$step < 200} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return [list macro $inst]
    }
    if {[$master isSequential]} {
      return [list flop $inst]
    }
    set inputs [signal_iterms $inst in]
    if {![llength $inputs]} {
      return [list constant $inst]
    }
    set net [[worst_iterm $inputs] getNet]
  }
  error "no start within 200 cells of [$net getName]"
}

# End: {port name}, {macro iterm} or {flop iterm}.
proc capture_point {iterm} {
  for {set step 0} {$step < 200} {incr step} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return [list macro $iterm]
    }
    if {[$master isSequential]} {
      return [list flop $iterm]
    }
    set loads {}
    set ports {}
    foreach output [signal_iterms $inst out] {
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
      foreach bterm [[$output getNet] getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend ports [$bterm getName]
        }
      }
    }
    if {[llength $ports]} {
      return [list port [lindex $ports 0]]
    }
    if {![llength $loads]} {
      error "[$inst getName] drives nothing"
    }
    set iterm [worst_iterm $loads]
  }
  error "no end within 200 cells of [[$iterm getInst] getName]"
}

# CHAINS
# A chain is a tree of hold buffers from the one whose driver is no hold buffer. Each of its ends is classed, and the
# chain takes the first class of its ends in the order below.
set class_order {macro port scan_leaf scan_branch scan_regions crossing functional unclassified}
set stats {}
foreach class $class_order {
  dict set stats $class [dict create chains 0 buffers 0 area 0.0 masters {} mixed 0]
}
set hops {}
set unclassified {}
set followed 0

proc describe {point} {
  lassign $point kind object
  switch $kind {
    port {return "port $object"}
    flop - macro - constant {
      if {[string match *dbITerm* $object]} {
        return "$kind [[$object getInst] getName]/[[$object getMTerm] getName]"
      }
      return "$kind [$object getName]"
    }
  }
}

proc end_class {start end} {
  lassign $start start_kind start_object
  lassign $end end_kind end_object
  if {$end_kind eq "macro"} {
    return macro
  }
  if {$start_kind eq "port" || $end_kind eq "port"} {
    return port
  }
  set capture [$end_object getInst]
  if {$start_kind ne "flop" && $start_kind ne "macro"} {
    return unclassified
  }
  set launch_branch [branch $start_object]
  set capture_branch [branch $capture]
  if {$launch_branch eq "" || $capture_branch eq ""} {
    return unclassified
  }
  if {[[$end_object getMTerm] getName] eq "SI"} {
    if {$start_kind ne "flop"} {
      return unclassified
    }
    if {[leaf_net $start_object] eq [leaf_net $capture]} {
      return scan_leaf
    }
    return [expr {$launch_branch eq $capture_branch ? "scan_branch" : "scan_regions"}]
  }
  if {[domain $launch_branch] ne [domain $capture_branch]} {
    return crossing
  }
  return functional
}

# Buffers by port bus, macro, or the capturing register's module.
proc group {class start end} {
  lassign $start start_kind start_object
  lassign $end end_kind end_object
  switch $class {
    macro {
      return "[[$end_object getInst] getName]/[regsub {\[\d+\]$} [[$end_object getMTerm] getName] {}]"
    }
    port {
      set port [expr {$end_kind eq "port" ? "output $end_object" : "input $start_object"}]
      return [regsub {\[\d+\]$} $port {}]
    }
    crossing {
      return "[domain [branch $start_object]] to [domain [branch [$end_object getInst]]] [lindex [split [[$end_object getInst] getName] .] 0]"
    }
    default {
      if {$end_kind ne "flop"} {
        return $end_kind
      }
      return [lindex [split [[$end_object getInst] getName] .] 0]
    }
  }
}
set groups {}

foreach root $holds {
  set input [$root findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    puts "HOLD CLASSES FAIL: [$root getName] has no input net"
    exit 1
  }
  set driver [[$input getNet] getFirstOutput]
  if {$driver ne "NULL" && [is_hold [$driver getInst]]} continue

  set start [launch_point [$input getNet]]
  set members {}
  set ends {}
  set pending [list $root]
  while {[llength $pending]} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend members $inst
    set net [trunk_output_net $inst]
    if {$net eq "NULL"} {
      puts "HOLD CLASSES FAIL: [$inst getName] has no output net"
      exit 1
    }
    foreach bterm [$net getBTerms] {
      lappend ends [list port [$bterm getName]]
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      if {[is_hold [$load getInst]]} {
        lappend pending [$load getInst]
      } else {
        lappend ends [capture_point $load]
      }
    }
  }
  if {![llength $ends]} {
    puts "HOLD CLASSES FAIL: the chain from [$root getName] reaches no pin"
    exit 1
  }
  incr followed [llength $members]

  set classes [lmap end $ends {end_class $start $end}]
  set class [lindex $class_order [tcl::mathfunc::min {*}[lmap class $classes {lsearch $class_order $class}]]]
  if {$class eq "unclassified"} {
    foreach inst $members {
      lappend unclassified "[$inst getName] from [describe $start] to [join [lmap end $ends {describe $end}] {, }]"
    }
  }
  dict with stats $class {
    incr chains
    incr buffers [llength $members]
    foreach inst $members {
      set area [expr {$area + [area $inst]}]
      dict incr masters [[$inst getMaster] getName]
    }
    if {[llength [lsort -unique $classes]] > 1} {
      incr mixed
    }
  }

  # Hop distance and clock arrival difference, capture minus launch, of the first end
  set end [lindex $ends [lsearch $classes $class]]
  dict incr groups [list $class [group $class $start $end]] [llength $members]
  if {[string match scan_* $class] || ($class eq "macro" && [lindex $start 0] eq "flop")} {
    set launch [lindex $start 1]
    set capture [[lindex $end 1] getInst]
    lassign [$launch getLocation] x1 y1
    lassign [$capture getLocation] x2 y2
    set distance [expr {(abs($x2 - $x1) + abs($y2 - $y1)) / double($dbu)}]
    set offset [expr {[clock_arrival $capture] - [clock_arrival $launch]}]
    dict lappend hops $class [list $distance $offset [llength $members] $launch \
      "[$capture getName]/[[[lindex $end 1] getMTerm] getName]"]
  }
}
if {$followed != [llength $holds]} {
  puts "HOLD CLASSES FAIL: [llength $holds] hold buffers, [expr {[llength $holds] - $followed}] of them on no chain from a driver"
  exit 1
}

# TABLE
set total_area 0.0
puts [format "%-14s %7s %8s %9s %6s %6s  %s" class chains buffers area_um2 share mixed masters]
foreach class $class_order {
  dict with stats $class {
    set total_area [expr {$total_area + $area}]
    set names [lmap {name count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {string cat $name " " $count}]
    puts [format "%-14s %7d %8d %9.1f %5.1f%% %6d  %s" $class $chains $buffers $area \
      [expr {100.0 * $buffers / [llength $holds]}] $mixed [join $names ", "]]
  }
}
puts [format "hold buffers %d of %d cells (%.1f%%), %.1f of %.1f um2 standard-cell area (%.1f%%)" \
  [llength $holds] $cell_count [expr {100.0 * [llength $holds] / $cell_count}] $total_area $cell_area \
  [expr {100.0 * $total_area / $cell_area}]]

# DISTRIBUTIONS
proc quantile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}

proc spread {label entries} {
  if {![llength $entries]} return
  set distances [lmap entry $entries {lindex $entry 0}]
  set offsets [lmap entry $entries {lindex $entry 1}]
  set lengths [lmap entry $entries {lindex $entry 2}]
  puts [format "%-14s %6d chains, distance um median %5.1f p90 %5.1f max %5.1f, arrival difference ps p10 %6.1f median %6.1f p90 %6.1f, buffers a chain mean %.2f max %d" \
    $label [llength $entries] [quantile $distances 0.5] [quantile $distances 0.9] [tcl::mathfunc::max {*}$distances] \
    [quantile $offsets 0.1] [quantile $offsets 0.5] [quantile $offsets 0.9] \
    [expr {[::tcl::mathop::+ {*}$lengths] / double([llength $lengths])}] [tcl::mathfunc::max {*}$lengths]]
}

puts "Clock arrivals are the latest rising ones at the fast corner; the difference is capture minus launch."
foreach class {scan_leaf scan_branch scan_regions macro} {
  spread $class [expr {[dict exists $hops $class] ? [dict get $hops $class] : {}}]
}

# LARGEST GROUPS
set ranked [lsort -stride 2 -index 1 -integer -decreasing $groups]
foreach class $class_order {
  set shown 0
  foreach {key count} $ranked {
    if {[lindex $key 0] ne $class || [incr shown] > 8} continue
    puts [format "group %-13s %5d buffers  %s" $class $count [lindex $key 1]]
  }
}

# ALL SCAN HOPS
# Every scan input is traced back to the register that launches it, to set the hops that took hold buffers against
# all hops of their kind.
set all_hops {}
foreach inst [$block getInsts] {
  set input [$inst findITerm SI]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
  set start [launch_point [$input getNet]]
  if {[lindex $start 0] ne "flop"} {
    dict incr all_hops "from [lindex $start 0]"
    continue
  }
  set kind [end_class $start [list flop $input]]
  set driver [[$input getNet] getFirstOutput]
  set buffered [expr {$driver ne "NULL" && [is_hold [$driver getInst]]}]
  dict incr all_hops $kind
  dict incr all_hops "$kind buffered" $buffered
}
foreach kind {scan_leaf scan_branch scan_regions} {
  set count [expr {[dict exists $all_hops $kind] ? [dict get $all_hops $kind] : 0}]
  set buffered [expr {[dict exists $all_hops "$kind buffered"] ? [dict get $all_hops "$kind buffered"] : 0}]
  puts [format "scan hops %-13s %6d, %6d of them end on a hold buffer" $kind $count $buffered]
}
dict for {kind count} $all_hops {
  if {![string match scan_* $kind]} {
    puts "scan hops $kind $count"
  }
}

# SAMPLED HOLD CHECKS
# Path searches are slow on the whole block, so one chain in ten gives its hold check at the functional clock: the
# register's or macro's hold requirement, the slack, and the skew that the check sees, which is the capture clock's late
# arrival less the common-path credit, minus the launch clock's early arrival. clocks.sdc sets 8 ps of hold uncertainty
# on every clock.
set hold_uncertainty 8.0
proc hold_check {launch capture_pin} {
  set launch_pin [sta::find_pin "[$launch getName]/[dict get $::clock_pin_of [$launch getName]]"]
  set launch_arrival [get_property $launch_pin arrival_min_rise]
  set ends [find_timing_paths -from $launch_pin -to [sta::find_pin $capture_pin] -path_delay min -group_path_count 1 \
    -endpoint_path_count 1]
  foreach path_end $ends {
    if {[get_name [$path_end target_clk]] eq "scan_clk"} continue
    set requirement [expr {1e12 * [$path_end margin]}]
    set slack [expr {1e12 * [$path_end slack]}]
    set skew [expr {1e12 * [$path_end data_required_time] - $requirement - $::hold_uncertainty - $launch_arrival}]
    return [list $skew $requirement $slack]
  }
  return {}
}

foreach class {scan_leaf scan_branch scan_regions macro} {
  if {![dict exists $hops $class]} continue
  set sample {}
  set index 0
  foreach entry [dict get $hops $class] {
    if {[incr index] % 10} continue
    set check [hold_check [lindex $entry 3] [lindex $entry 4]]
    if {[llength $check]} {
      lappend sample $check
    }
  }
  if {![llength $sample]} continue
  foreach field {0 1 2} label {"skew seen by the check" "hold requirement" "hold slack"} {
    set values [lmap entry $sample {lindex $entry $field}]
    puts [format "sampled %-12s %4d checks, %-23s ps p10 %6.1f median %6.1f p90 %6.1f" $class [llength $sample] $label \
      [quantile $values 0.1] [quantile $values 0.5] [quantile $values 0.9]]
  }
}

# UNCLASSIFIED
foreach line $unclassified {
  puts "unclassified $line"
}
puts "HOLD CLASSES DONE"
