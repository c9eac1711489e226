# Trunk report: clock arrivals at the hub gates, insertion delay and skew per domain and branch, and the port
# registers against their domain's mean, at one corner, in functional mode with the sign-off derates.
# TRUNK_DB names the database, TRUNK_CORNER slow, typical or fast, TRUNK_SPEF the parasitics of a routed database
# (without it the wires are estimated from placement), TRUNK_FIGURES the figures file, TRUNK_HANDOFF the hand-off
# report, if one is wanted.
set ::flow_corners [list $::env(TRUNK_CORNER)]
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] trunk.tcl]
read_db $::env(TRUNK_DB)
set ::clock_tree_built 1
read_sdc $flow_root/constraints/func.sdc
set mode func
source [file join [file dirname [info script]] held_enables.tcl]
if {[info exists ::env(TRUNK_SPEF)] && $::env(TRUNK_SPEF) ne ""} {
  read_spef $::env(TRUNK_SPEF)
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_estimate_layer
  estimate_parasitics -placement
}
report_worst_slack -max

# LIMITS
# From the requirements, Clocks: gates within 20 ps, insertion at most 350 ps, skew at most 80 ps per domain; the
# plan adds port registers within 25 ps of their domain's mean.
set gate_spread_limit 20.0
set insertion_limit 350.0
set skew_limit 80.0
set port_limit 25.0
set failures {}
set figures {}
set corner $::env(TRUNK_CORNER)

proc figure {name value} {
  global figures
  dict set figures $name [format %.1f $value]
}

proc judge {what value limit} {
  global failures
  set verdict [expr {$value <= $limit ? "ok" : "MISSED"}]
  if {$verdict eq "MISSED"} {
    lappend failures [format "%s %.1f ps over the limit of %.1f ps" $what $value $limit]
  }
  return $verdict
}

puts "TRUNK REPORT, corner $corner, database $::env(TRUNK_DB)"

# HUB GATES
set heads [trunk_branch_heads]
set group_heads [trunk_group_heads]
set gate_arrivals {}
dict for {group head} $group_heads {
  if {$group eq "fab"} continue
  set pin "[$head getName]/CLK"
  set arrival [trunk_arrival $pin]
  lappend gate_arrivals [list $pin $arrival]
  puts [format "gate %-16s clock pin arrival %7.1f ps" $group $arrival]
}
lassign [trunk_spread $gate_arrivals] early late
set spread [expr {$late - $early}]
figure gate_spread_ps $spread
puts [format "gate arrival spread %.1f ps (limit %.1f): %s" $spread $gate_spread_limit [judge "gate arrival spread" $spread $gate_spread_limit]]

# DOMAINS AND BRANCHES
set arrivals [trunk_branch_arrivals]
set domains [dict create core {} fab {}]
dict for {branch entries} $arrivals {
  set domain [expr {$branch eq "fab" ? "fab" : "core"}]
  dict lappend domains $domain {*}$entries
  lassign [trunk_spread $entries] early late
  set skew [expr {$late - $early}]
  figure ${branch}_skew_ps $skew
  puts [format "branch %-8s %5d sinks, insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps (limit %.1f): %s" \
    $branch [llength $entries] $early $late [trunk_mean $entries] $skew $skew_limit [judge "branch $branch skew" $skew $skew_limit]]
}
set means {}
dict for {domain entries} $domains {
  lassign [trunk_spread $entries] early late
  set skew [expr {$late - $early}]
  set mean [trunk_mean $entries]
  dict set means $domain $mean
  figure ${domain}_insertion_ps $late
  figure ${domain}_skew_ps $skew
  figure ${domain}_mean_ps $mean
  puts [format "domain %-5s %5d sinks, insertion at most %.1f ps (limit %.1f): %s" $domain [llength $entries] $late $insertion_limit \
    [judge "$domain insertion" $late $insertion_limit]]
  puts [format "domain %-5s skew %.1f ps (limit %.1f): %s" $domain $skew $skew_limit [judge "$domain skew" $skew $skew_limit]]
  foreach entry [lrange [lsort -real -index 1 -decreasing $entries] 0 2] {
    puts [format "  latest: %s %.1f ps" {*}$entry]
  }
  foreach entry [lrange [lsort -real -index 1 $entries] 0 2] {
    puts [format "  earliest: %s %.1f ps" {*}$entry]
  }
}

# REGIONS
# A region's tap is the output of its hub gate, or of the fab root mux, where its branch leaves the trunk; the gate's
# clock pin is the input that the trunk drives.
proc region_pins {head} {
  set clock_pin ""
  set tap_pin ""
  foreach iterm [$head getITerms] {
    set name "[$head getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      set tap_pin $name
    } elseif {[$iterm getSigType] in {SIGNAL CLOCK} && [llength [get_property [get_pins $name] clocks]]} {
      set clock_pin $name
    }
  }
  if {$clock_pin eq "" || $tap_pin eq ""} {
    error "no clock input or output found on [$head getName]"
  }
  return [list $clock_pin $tap_pin]
}

set region_rows {}
set group_arrivals [trunk_group_arrivals]
foreach region [dict keys $group_heads] {
  set head [dict get $group_heads $region]
  lassign [region_pins $head] clock_pin tap_pin
  set entries [dict get $group_arrivals $region]
  lassign [trunk_spread $entries] early late
  set row [list $region [trunk_arrival $clock_pin] [trunk_arrival $tap_pin] [llength $entries] $early $late \
    [trunk_mean $entries] [expr {$late - $early}]]
  lappend region_rows $row
  puts [format "group %-16s gate clock pin %6.1f ps, tap %6.1f ps, %5d sinks, insertion %6.1f to %6.1f ps, mean %6.1f, skew %5.1f ps" \
    {*}$row]
}

# PORT REGISTERS
set port_groups {
  core {tx_axis_* rx_axis_* cmd_* cpl_*}
  fab {m_axi_* csr_* ring_in_* ring_out_*}
}
dict for {domain patterns} $port_groups {
  set mean [dict get $means $domain]
  set worst 0.0
  set worst_pin ""
  set count 0
  foreach pin [trunk_port_registers $patterns] {
    set offset [expr {abs([trunk_arrival $pin] - $mean)}]
    incr count
    if {$offset >= $worst} {
      set worst $offset
      set worst_pin $pin
    }
  }
  if {!$count} {
    error "no port registers found for $domain"
  }
  figure ${domain}_port_offset_ps $worst
  puts [format "domain %-5s %d port registers, farthest %.1f ps from the mean (limit %.1f), %s: %s" $domain $count $worst \
    $port_limit $worst_pin [judge "$domain port register offset" $worst $port_limit]]
}

# PORT REGISTERS BY INTERFACE
set interfaces {
  tx_axis core tx_axis_*
  rx_axis core rx_axis_*
  cmd core cmd_*
  cpl core cpl_*
  m_axi_read fab {m_axi_ar* m_axi_r*}
  m_axi_write fab {m_axi_aw* m_axi_w* m_axi_b*}
  csr fab csr_*
  ring fab {ring_in_* ring_out_*}
}
set interface_rows {}
foreach {interface domain patterns} $interfaces {
  set mean [dict get $means $domain]
  set offsets [lmap pin [trunk_port_registers $patterns] {expr {[trunk_arrival $pin] - $mean}}]
  if {![llength $offsets]} {
    error "no port registers found for $interface"
  }
  set row [list $interface $domain [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  lappend interface_rows $row
  puts [format "port %-12s %-4s %5d registers, %+6.1f to %+6.1f ps from the domain mean" {*}$row]
}

# HAND-OFF REPORT
if {[info exists ::env(TRUNK_HANDOFF)] && $::env(TRUNK_HANDOFF) ne ""} {
  set handoff [open $::env(TRUNK_HANDOFF).partial w]
  puts $handoff "Clock entry of erquy_dpe at the $corner corner in functional mode, database $::env(TRUNK_DB)"
  puts $handoff "Latest rising arrivals in ps from the clock edge at the driver of core_clk or fab_clk (a BUFx2), with the"
  puts $handoff "block's derates (5% on cells and wires, 10% on the memories) and extracted wires."
  puts $handoff ""
  puts $handoff [format "%-16s %6s %10s %10s %7s %9s %9s %9s %7s" group domain "gate pin" tap sinks earliest latest mean skew]
  foreach row $region_rows {
    lassign $row region gate tap count early late mean skew
    puts $handoff [format "%-16s %6s %10.1f %10.1f %7d %9.1f %9.1f %9.1f %7.1f" $region \
      [expr {$region eq "fab" ? "fab" : "core"}] $gate $tap $count $early $late $mean $skew]
  }
  puts $handoff ""
  puts $handoff [format "%-8s %7s %9s %9s %9s %7s" domain sinks earliest latest mean skew]
  dict for {domain entries} $domains {
    lassign [trunk_spread $entries] early late
    puts $handoff [format "%-8s %7d %9.1f %9.1f %9.1f %7.1f" $domain [llength $entries] $early $late \
      [dict get $means $domain] [expr {$late - $early}]]
  }
  puts $handoff ""
  puts $handoff "Port registers, earliest and latest against their domain's mean"
  puts $handoff [format "%-12s %6s %9s %9s %9s" interface domain registers earliest latest]
  foreach row $interface_rows {
    puts $handoff [format "%-12s %6s %9d %+9.1f %+9.1f" {*}$row]
  }
  puts $handoff ""
  puts $handoff "Figures: [join [lmap {name value} $figures {expr {"$name $value"}}] {, }]"
  puts $handoff "Verdict: [expr {[llength $failures] ? "FAIL, [join $failures {; }]" : "PASS"}]"
  close $handoff
  file rename -force $::env(TRUNK_HANDOFF).partial $::env(TRUNK_HANDOFF)
}

# VERDICT
set output [open $::env(TRUNK_FIGURES) w]
dict for {name value} $figures {
  puts $output "$name $value"
}
close $output
if {[llength $failures]} {
  foreach failure $failures {
    puts "TRUNK MISSED: $failure"
  }
  puts "TRUNK FAIL"
  exit 1
}
puts "TRUNK PASS"
