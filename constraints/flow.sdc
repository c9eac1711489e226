source [file join [file dirname [info script]] environment.sdc]
source [file join [file dirname [info script]] clocks.sdc]
source [file join [file dirname [info script]] scan.sdc]

# TEST CONTROLS
# scan_en is left free so that repair also sees shift paths through the clock gates and scan inputs.
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 2000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# SCAN PORTS AS IN FUNCTIONAL MODE
# The functional mode keeps the command and ring ports' 400 ps on the scan ports against core_clk (chains 0 to 5) and
# fab_clk (chains 6 and 7), since each chain ends on functional flops; the flow times them too, so that repair sees the
# hold of a scan input at its first flop in that mode.
set outside [at_mean_arrival core_clk]
foreach {ports budget} {{scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]} input
    {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]} output} {
  set_${budget}_delay {*}$outside -max 400 -add_delay [get_ports $ports]
  set_${budget}_delay {*}$outside -min 0 -add_delay [get_ports $ports]
}
set outside [at_mean_arrival fab_clk]
foreach {ports budget} {{scan_in[6] scan_in[7]} input {scan_out[6] scan_out[7]} output} {
  set_${budget}_delay {*}$outside -max 400 -add_delay [get_ports $ports]
  set_${budget}_delay {*}$outside -min 0 -add_delay [get_ports $ports]
}

# FUNCTIONAL PORTS AS IN SHIFT MODE
# The shift mode gives the functional ports the scan ports' budget against scan_clk; the flow times them too, so that
# repair sees the output hold of registers that shift on scan_clk.
set outside [at_mean_arrival scan_clk]
foreach ports [list $stream_inputs $command_inputs $fabric_inputs $ring_inputs] {
  set_input_delay {*}$outside -max 2000 -add_delay $ports
  set_input_delay {*}$outside -min 0 -add_delay $ports
}
foreach ports [list $stream_outputs $command_outputs $fabric_outputs $ring_outputs] {
  set_output_delay {*}$outside -max 2000 -add_delay $ports
  set_output_delay {*}$outside -min 0 -add_delay $ports
}

# SCAN CLOCK BEHIND THE ROOT MUXES
# scan_clk and the functional clocks meet only at the outputs of the root muxes, which pass one of them at a time.
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk fab_clk}]

# ALWAYS-ON GATE
# OpenSTA passes no rising edge through an ICG whose enable is a constant 1, which would leave the whole always-on
# branch unclocked in the flow. Declaring that enable unknown restores the clock arc; sign-off times the branch unaided.
set_logic_dc [get_pins *u_gate_on*/ENA]

# LEAF GATES
# From the clock tree on, ungated registers and SRAM clock pins hang on gates whose enable is tied high.
set leaf_enables [get_pins -quiet clock_leaf_gate_*/ENA]
if {[llength $leaf_enables]} {
  set_logic_dc $leaf_enables
}
