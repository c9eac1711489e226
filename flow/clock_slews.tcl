# Clock-pin slews: every register and SRAM clock pin (clock gates left out, as sign-off's clock-pin bound counts
# them) at one corner in functional mode, listing those over SLEWS_LIST ps and counting those over 60 ps. SLEWS_DB
# names the database, SLEWS_SPEF its routed parasitics, SLEWS_CORNER slow, typical or fast. It reads the flow's own
# extraction, so its figures stand beside sign-off's, not in place of them.
set ::flow_corners [list $::env(SLEWS_CORNER)]
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(SLEWS_DB)
set ::clock_tree_built 1
read_sdc $flow_root/constraints/func.sdc
read_spef $::env(SLEWS_SPEF)
set list_from [expr {[info exists ::env(SLEWS_LIST)] ? $::env(SLEWS_LIST) : 55.0}]
set block [ord::get_db_block]
set pins 0
set listed {}
set over 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {(![$master isSequential] && ![$master isBlock]) || [string match ICG* [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {CLK clk wclk rclk} || [$iterm getNet] eq "NULL"} continue
    incr pins
    set slew [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max_rise]
    if {$slew eq "" || ![string is double $slew]} {
      error "no slew at [$inst getName]/[[$iterm getMTerm] getName]"
    }
    if {$slew > 60.0} {
      incr over
    }
    if {$slew > $list_from} {
      lappend listed [list $slew "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
puts [format "clock pins %d, over %.0f ps %d, over 60 ps %d" $pins $list_from [llength $listed] $over]
foreach entry [lsort -real -decreasing -index 0 $listed] {
  puts [format "  %6.1f %s" {*}$entry]
}
