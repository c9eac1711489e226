# Clock-tree slews: every input pin that a clock of the mode reaches through the tree, from the clock port to the
# register and memory clock pins, at one corner (SLEWS_CORNER) and mode (SLEWS_MODE), against the corner's limit.
# SLEWS_LIST lists pins from a lower slew, SLEWS_TABLE keeps every pin's slew. It reads the flow's own extraction, so
# its figures stand beside sign-off's, not in place of them.
set corner $::env(SLEWS_CORNER)
set mode [expr {[info exists ::env(SLEWS_MODE)] ? $::env(SLEWS_MODE) : "func"}]
if {$mode ni {func shift}} {
  error "SLEWS_MODE $mode is neither func nor shift"
}
set ::flow_corners [list $corner]
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(SLEWS_DB)

# Ideal clocks carry an ideal slew down the tree, so the clocks must be propagated.
set ::clock_tree_built 1
read_sdc $flow_root/constraints/$mode.sdc
source [file join [file dirname [info script]] held_enables.tcl]
read_spef $::env(SLEWS_SPEF)

# LIMITS
# Typical and fast are the requirement's 60 ps. Fast stays there, since the slowest pins read up to 4% more at fast
# than at typical. Slow is 60 ps times 1.46, the 99th percentile of the slow-to-typical ratio over the 22,252
# clock-tree pins of the routed release 1.0 in both modes (run clock_slews_release_1.0). Pins over 60 ps at typical
# read 1.05 times that at slow in the median, so typical binds.
set limits {slow 87.6 typical 60.0 fast 60.0}
set limit [dict get $limits $corner]
set list_from [expr {[info exists ::env(SLEWS_LIST)] ? $::env(SLEWS_LIST) : $limit}]

# CLOCK TREE PINS
proc pin_kind {inst pin} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind memory
  } elseif {[string match ICG* $name]} {
    set kind gate
  } elseif {[$master isSequential]} {
    set kind register
  } elseif {[string match AO22* $name] && [regexp {u_mux_(core|fab)\.} [$inst getName]]} {
    return mux
  } elseif {[regexp {^(BUF|HB)} $name]} {
    return buffer
  } elseif {[regexp {^(INV|CKINV)} $name]} {
    return inverter
  } else {
    error "a clock reaches [$inst getName]/$pin ($name), which is neither tree cell nor clock sink"
  }
  if {$pin ni {CLK clk wclk rclk}} {
    error "a clock reaches [$inst getName]/$pin ($name), which is no clock pin"
  }
  return $kind
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

set block [ord::get_db_block]
set roots {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock [get_name $clock] has a source, [get_full_name $source], that is no connected port"
    }
    lappend roots [$bterm getNet]
  }
}
if {![llength $roots]} {
  error "no clock in $mode mode"
}

# Each net that feeds a pin of the tree is kept under the names of its drivers, for the parasitics below.
set tree {}
set tree_drivers {}
set followed {}
set pending $roots
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set drivers [lmap bterm [$net getBTerms] {$bterm getName}]
  set loads 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      lappend drivers "[$inst getName]/$pin"
      continue
    }
    incr loads
    set kind [pin_kind $inst $pin]
    dict set tree "[$inst getName]/$pin" $kind
    if {$kind in {register memory} || [dict exists $followed [$inst getName]]} continue
    dict set followed [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  if {$loads} {
    foreach driver $drivers {
      dict set tree_drivers [plain $driver] [plain [$net getName]]
    }
  }
}

# PARASITICS
# A tree net without parasitics gives its pins slews without wire, so it fails the check. Nets without loads, those
# of the tree builder's dummy loads and of emptied leaf buffers, have no parasitics and are not tree nets here.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set found [lsearch -inline -regexp $annotation {^Found \d+ unannotated drivers}]
if {![regexp {^Found (\d+) unannotated drivers} $found -> expected]} {
  error "report_parasitic_annotation gave no count of unannotated drivers"
}
set drivers [lmap line $annotation {expr {[regexp {^\s+(\S+)$} $line -> driver] ? $driver : [continue]}}]
if {[llength $drivers] < $expected} {
  error "report_parasitic_annotation counts $expected unannotated drivers and names [llength $drivers]"
}
set unannotated {}
foreach driver $drivers {
  if {[dict exists $tree_drivers $driver]} {
    lappend unannotated [dict get $tree_drivers $driver]
  }
}

# SLEWS
# A pin without a reading fails like one over the limit: no clock of the mode, no rising or no falling arrival (as
# below a gate whose enable is held at 1), or no slew. The timer gives such a pin a slew all the same, so the slew
# alone proves nothing. The worse of rise and fall counts.
proc arrives {pin} {
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival] || $arrival < -1e9 || $arrival > 1e9} {
      return 0
    }
  }
  return 1
}

set kinds {register memory gate mux buffer inverter}
foreach kind $kinds {
  dict set counts $kind 0
  dict set over $kind 0
  dict set missing $kind 0
  dict set worst $kind [list -1.0 ""]
}
set listed {}
set unread {}
set rows {}
dict for {name kind} $tree {
  dict incr counts $kind
  set pin [sta::find_pin $name]
  set name [plain $name]
  set slew ""
  if {$pin ne "NULL" && $pin ne "" && [llength [get_property $pin clocks]] && [arrives $pin]} {
    set slew [get_property $pin slew_max]
  }
  if {$slew eq "" || ![string is double -strict $slew] || $slew <= 0.0} {
    dict incr missing $kind
    lappend unread [list $kind $name]
    lappend rows [list $name $kind none]
    continue
  }
  lappend rows [list $name $kind [format %.2f $slew]]
  if {$slew > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slew $name]
  }
  if {$slew > $limit} {
    dict incr over $kind
  }
  if {$slew > $list_from} {
    lappend listed [list $slew $kind $name]
  }
}

# REPORT
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
puts "CLOCK TREE SLEWS, corner $corner, mode $mode ([join $clocks {, }]), limit $limit ps, database $::env(SLEWS_DB)"
set total_over 0
set total_missing 0
set worst_all [list -1.0 "" ""]
foreach kind $kinds {
  lassign [dict get $worst $kind] slew name
  puts [format "kind %-8s %6d pins, over %6d, no reading %4d, worst %s" $kind [dict get $counts $kind] \
    [dict get $over $kind] [dict get $missing $kind] [expr {$name eq "" ? "none" : [format "%.1f ps at %s" $slew $name]}]]
  incr total_over [dict get $over $kind]
  incr total_missing [dict get $missing $kind]
  if {$slew > [lindex $worst_all 0]} {
    set worst_all [list $slew $name $kind]
  }
}
foreach entry [lsort -real -decreasing -index 0 $listed] {
  puts [format "over %6.1f ps %-8s %s" {*}$entry]
}
foreach entry $unread {
  puts [format "no reading %-8s %s" {*}$entry]
}
foreach net $unannotated {
  puts "no parasitics $net"
}

if {[info exists ::env(SLEWS_TABLE)] && $::env(SLEWS_TABLE) ne ""} {
  set output [open $::env(SLEWS_TABLE) w]
  puts $output "pin kind slew_ps"
  foreach row $rows {
    puts $output [join $row " "]
  }
  close $output
}
if {[info exists ::env(SLEWS_FIGURES)] && $::env(SLEWS_FIGURES) ne ""} {
  set output [open $::env(SLEWS_FIGURES) w]
  puts $output "pins [dict size $tree]"
  puts $output "over $total_over"
  puts $output "no_reading $total_missing"
  puts $output "nets_without_parasitics [llength $unannotated]"
  puts $output [format "worst_ps %.1f" [lindex $worst_all 0]]
  foreach kind $kinds {
    puts $output "${kind}_over [dict get $over $kind]"
    puts $output [format "${kind}_worst_ps %.1f" [lindex [dict get $worst $kind] 0]]
  }
  close $output
}

# VERDICT
lassign $worst_all worst_slew worst_pin worst_kind
set summary [format "%s %s: %d of %d clock-tree pins over %.1f ps, %d without a reading, %d nets without parasitics;\
  worst %.1f ps at %s (%s)" $corner $mode $total_over [dict size $tree] $limit $total_missing [llength $unannotated] \
  $worst_slew $worst_pin $worst_kind]
if {$total_over || $total_missing || [llength $unannotated]} {
  puts "SLEWS FAIL $summary"
  exit 1
}
puts "SLEWS PASS $summary"
