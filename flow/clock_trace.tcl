# Clock trace: for each named clock pin, every cell from that pin back to the clock port, with its master, place,
# output arrival and slew (latest rising, in ps) and fanout, at one corner in functional mode with the sign-off
# derates. TRACE_DB names the database, TRACE_CORNER slow, typical or fast, TRACE_SPEF the routed parasitics, and
# TRACE_PINS the clock pins in the timer's names, separated by spaces.
set ::flow_corners [list $::env(TRACE_CORNER)]
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(TRACE_DB)
set ::clock_tree_built 1
read_sdc $flow_root/constraints/func.sdc
set mode func
source [file join [file dirname [info script]] held_enables.tcl]
read_spef $::env(TRACE_SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name $::env(TRACE_PINS) {
  set pin [get_pins $name]
  if {$pin eq ""} {
    error "no pin $name"
  }
  puts "clock pin $name: arrival [format %.1f [get_property $pin arrival_max_rise]] ps, slew [format %.1f [get_property $pin slew_max_rise]] ps"
  puts [format "  %-44s %-24s %15s %8s %7s %6s" cell master "place (um)" arrival slew fanout]
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "  port [[lindex [$net getBTerms] 0] getName]"
      break
    }
    set inst [$driver getInst]
    lassign [$inst getLocation] x y
    set output [get_pins "[$inst getName]/[[$driver getMTerm] getName]"]
    puts [format "  %-44s %-24s %7.1f %7.1f %8.1f %7.1f %6d" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [get_property $output arrival_max_rise] \
      [get_property $output slew_max_rise] [expr {[llength [$net getITerms]] - 1}]]
    # Back through the cell's clock input: A of a buffer, CLK of a gate, and the clock-carrying input of a mux.
    set next NULL
    foreach candidate [$inst getITerms] {
      if {![$candidate isInputSignal] || [$candidate getNet] eq "NULL"} continue
      if {[[$candidate getMTerm] getName] in {A CLK} || [[$candidate getNet] getSigType] eq "CLOCK"} {
        set next $candidate
        break
      }
    }
    if {$next eq "NULL"} {
      error "no clock input on [$inst getName] ([[$inst getMaster] getName])"
    }
    set iterm $next
  }
}
