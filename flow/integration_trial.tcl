set views_dir $::env(VIEWS_DIR)
set trial_dir $::env(TRIAL_DIR)
set mode $::env(TRIAL_MODE)
set view_corner $::env(TRIAL_CORNER)
set model $::env(TRIAL_MODEL)
set corner [dict get {ss slow tt typical ff fast} $view_corner]
set ::flow_corners [list $corner]
source [file join [file dirname [info script]] setup.tcl]

# PORTS OF THE ABSTRACT
set lef_file $views_dir/erquy_dpe.lef
set input [open $lef_file]
set lef [read $input]
close $input
set ports {}
foreach {match name direction use} [regexp -all -inline {PIN (\S+)\s+DIRECTION (\w+) ;\s+USE (\w+) ;} $lef] {
  if {$use eq "SIGNAL"} {
    dict set ports $name [string tolower $direction]
  }
}
if {[dict size $ports] != 2741} {
  error "expected 2741 signal pins in $lef_file, found [dict size $ports]"
}

# Each port's register in the top runs on the clock that the interface specification gives the port.
proc port_domain {port} {
  switch -glob -- $port {
    core_clk - fab_clk - scan_clk - scan_mode - scan_en {return top}
    {scan_in\[[67]\]} - {scan_out\[[67]\]} - m_axi_* - csr_* - ring_* - fab_rst_n {return fab}
    scan_in* - scan_out* - tx_axis_* - rx_axis_* - cmd_* - cpl_* - core_rst_n {return core}
  }
  error "no domain for port $port"
}

# WRAPPER
# The top registers every signal port of the block with a flop of its domain, clocked from a port of its own, so that
# the top's clock can arrive at the block's mean insertion as a balanced chip tree would deliver it.
set flop DFFHQNx1_ASAP7_75t_R
set buses {}
dict for {port direction} $ports {
  if {[regexp {^(\w+)\[(\d+)\]$} $port -> base index]} {
    dict set buses $base [expr {max($index + 1, [dict exists $buses $base] ? [dict get $buses $base] : 0)}]
  }
}
set top_inputs {core_clk fab_clk scan_clk scan_mode scan_en top_core_clk top_fab_clk launch_data}
set verilog [list "module erquy_dpe_trial ([join $top_inputs {, }]);" "  input [join $top_inputs {, }];"]
dict for {base width} $buses {
  lappend verilog "  wire \[[expr {$width - 1}]:0\] $base;"
}
dict for {port direction} $ports {
  if {[port_domain $port] ne "top" && ![regexp {\[} $port]} {
    lappend verilog "  wire $port;"
  }
}
set connections {}
dict for {base width} $buses {
  lappend connections ".$base\($base\)"
}
dict for {port direction} $ports {
  if {![regexp {\[} $port]} {
    lappend connections ".$port\($port\)"
  }
}
lappend verilog "  erquy_dpe u_dpe ([join $connections {, }]);"
set registers {}
dict for {port direction} $ports {
  set domain [port_domain $port]
  if {$domain eq "top"} continue
  set name [string map {[ _ ] {}} $port]
  set clock_port top_${domain}_clk
  if {$direction eq "input"} {
    lappend verilog "  $flop launch_$name (.CLK($clock_port), .D(launch_data), .QN($port));"
    dict set registers $port [list $domain launch_$name/QN]
  } else {
    lappend verilog "  $flop capture_$name (.CLK($clock_port), .D($port), .QN());"
    dict set registers $port [list $domain capture_$name/D]
  }
}
lappend verilog "endmodule"
file mkdir $trial_dir
set top_file $trial_dir/erquy_dpe_trial_${mode}_${view_corner}_$model.v
set output [open $top_file w]
puts $output [join $verilog \n]
close $output

# BLOCK
if {$model eq "liberty"} {
  read_lef $lef_file
  read_liberty -corner $corner $views_dir/erquy_dpe_${mode}_$view_corner.lib
} else {
  read_verilog $views_dir/erquy_dpe.v
}
read_verilog $top_file
link_design erquy_dpe_trial

# The block's SPEF, re-rooted under u_dpe by flow/integration_spef.py, with its port nodes on the top's registers.
# Read with -path into a hierarchical link, the nets that cross the boundary kept no parasitics, because the drivers
# look them up on the top's nets.
if {$model eq "netlist"} {
  read_spef $trial_dir/erquy_dpe_trial.spef
  report_parasitic_annotation
}

# TOP CONSTRAINTS
if {$mode eq "func"} {
  create_clock -name core_clk -period 1000 [get_ports core_clk]
  create_clock -name fab_clk -period 909 [get_ports fab_clk]
  create_clock -name top_core_clk -period 1000 [get_ports top_core_clk]
  create_clock -name top_fab_clk -period 909 [get_ports top_fab_clk]
  set_clock_uncertainty -setup 30 [get_clocks {core_clk top_core_clk}]
  set_clock_uncertainty -setup 27.3 [get_clocks {fab_clk top_fab_clk}]
  set_clock_uncertainty -hold 8 [all_clocks]
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
  set top_clocks {top_core_clk u_mux_core top_fab_clk u_mux_fab}
} else {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  create_clock -name top_core_scan_clk -period 10000 [get_ports top_core_clk]
  create_clock -name top_fab_scan_clk -period 10000 [get_ports top_fab_clk]
  set_clock_uncertainty -setup 300 [all_clocks]
  set_clock_uncertainty -hold 8 [all_clocks]
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]
  set top_clocks {top_core_scan_clk u_mux_core top_fab_scan_clk u_mux_fab}
}
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
if {$model eq "liberty"} {
  # The model's arcs already carry the block's derates, so its instance takes none from the top.
  set_timing_derate -early -cell_delay 1.0 [get_cells u_dpe]
  set_timing_derate -late -cell_delay 1.0 [get_cells u_dpe]
} else {
  # The block's own constraints that the top inherits when it times the netlist: the memories' views, typical only,
  # carry 10% each way, and held clock-gate enables are declared unknown so that their branches stay clocked.
  foreach master [list $bank_master $fragment_master $regfile_master] {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$master]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$master]
  }
  set held_enables {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[string match *u_gate_on* [$inst getName]] || [string match *clock_leaf_gate_* [$inst getName]]} {
      lappend held_enables [get_pins -of_objects [get_cells [$inst getName]] -filter "name == ENA"]
    }
    if {$mode eq "shift"} {
      lappend held_enables [get_pins -of_objects [get_cells [$inst getName]] -filter "name == SE"]
    }
  }
  set_logic_dc $held_enables
}

# TOP CLOCK ARRIVAL
# Each domain's clock reaches the top's registers at the mean arrival of the block's registers below its root mux,
# midway between early and late, memories left out. The netlist run measures the means, and the Liberty run of the
# same mode and corner reads them.
source [file join [file dirname [info script]] trunk.tcl]
proc domain_mean {mux} {
  set root ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *${mux}.* [$inst getName]] && [string match AO22* [[$inst getMaster] getName]]} {
      set root $inst
    }
  }
  if {$root eq ""} {
    error "no root mux $mux"
  }
  set sum 0.0
  set count 0
  foreach pin_name [trunk_sinks [trunk_output_net $root]] {
    regexp {^(.*)/[^/]+$} $pin_name -> inst_name
    if {[[[[ord::get_db_block] findInst $inst_name] getMaster] isBlock]} continue
    set pin [get_pins $pin_name]
    set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    incr count
  }
  return [expr {$sum / $count}]
}

set means_file $trial_dir/${mode}_${view_corner}_means.tcl
if {$model eq "netlist"} {
  set means {}
  foreach {top_clock mux} $top_clocks {
    dict set means $top_clock [format %.1f [domain_mean $mux]]
  }
  set output [open $means_file w]
  puts $output [list set means $means]
  close $output
} elseif {[file exists $means_file]} {
  source $means_file
} else {
  error "no mean clock arrivals in $means_file: run the netlist first"
}
dict for {top_clock mean} $means {
  if {$mean <= 0} {
    error "no mean arrival for $top_clock"
  }
  puts "top clock $top_clock arrives at $mean ps"
  set_clock_latency -source $mean [get_clocks $top_clock]
}

# Resets and crossings keep the block's bounds in the top: a reset's register starts its bound, and the two
# functional clocks are bounded as the block's crossings are.
set reset_registers [get_pins {launch_core_rst_n/CLK launch_fab_rst_n/CLK}]
if {$mode eq "func"} {
  set core_clocks [get_clocks {core_clk top_core_clk}]
  set fab_clocks [get_clocks {fab_clk top_fab_clk}]
  set_max_delay 909 -ignore_clock_latency -from $core_clocks -to $fab_clocks
  set_max_delay 1000 -ignore_clock_latency -from $fab_clocks -to $core_clocks
  set_false_path -hold -from $core_clocks -to $fab_clocks
  set_false_path -hold -from $fab_clocks -to $core_clocks
  set_max_delay 1000 -ignore_clock_latency -from [get_pins launch_core_rst_n/CLK]
  set_max_delay 909 -ignore_clock_latency -from [get_pins launch_fab_rst_n/CLK]
} else {
  set_max_delay 10000 -ignore_clock_latency -from $reset_registers
}
set_false_path -hold -from $reset_registers

# PORT SLACK
# A port's slack is that of its register in the top, which every path through the port passes. An input also gives
# the slew of the launching register's edge, which the model's check arcs must cover.
report_worst_slack -max
report_worst_slack -min
set results [open $trial_dir/${mode}_${view_corner}_$model.csv w]
puts $results "port,direction,domain,setup_ps,hold_ps,slew_ps"
set timed 0
dict for {port register} $registers {
  lassign $register domain pin_name
  set pin [get_pins $pin_name]
  set slacks {}
  foreach property {slack_max slack_min} {
    set slack [get_property $pin $property]
    lappend slacks [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.2f $slack] : ""}]
  }
  if {[lindex $slacks 0] ne "" || [lindex $slacks 1] ne ""} {
    incr timed
  }
  set slew [expr {[dict get $ports $port] eq "input" ? [format %.2f [get_property $pin slew_max]] : ""}]
  puts $results [join [list $port [dict get $ports $port] $domain {*}$slacks $slew] ,]
}
close $results
puts "TRIAL $mode $view_corner $model: $timed of [dict size $registers] ports timed"
if {$timed == 0} {
  error "no port was timed"
}
