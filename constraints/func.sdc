# MODE
# Functional mode runs on core_clk and fab_clk, so the root muxes pass them and scan_clk stops at the muxes.
set_case_analysis 0 [get_ports scan_mode]
# Scan shift is off in functional mode; the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] environment.sdc]
source [file join [file dirname [info script]] clocks.sdc]

# SCAN PORTS IN FUNCTIONAL MODE
# Each chain's ends sit on functional flops, so the scan ports keep a budget here too: chains 0 to 5 are on core_clk
# at the north edge and chains 6 and 7 on fab_clk at the south edge, each with the command and ring ports' 400 ps.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set fab_scan_inputs [get_ports {scan_in[6] scan_in[7]}]
set fab_scan_outputs [get_ports {scan_out[6] scan_out[7]}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 400 $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max 400 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs
set outside [at_mean_arrival fab_clk]
set_input_delay {*}$outside -max 400 $fab_scan_inputs
set_input_delay {*}$outside -min 0 $fab_scan_inputs
set_output_delay {*}$outside -max 400 $fab_scan_outputs
set_output_delay {*}$outside -min 0 $fab_scan_outputs
