# ECO 1 DETAILED ROUTE
# The nets that flow/eco1.tcl left without wires are routed from its guides; every other net keeps its wires.
set ::flow_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(ECO1_ROUTE_INPUT)
set ::clock_tree_built 1
flow_read_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# DETAILED ROUTE
# Under the V1 guard of flow/v1_guard.tcl, as in the base's ECO route.
source [file join [file dirname [info script]] v1_guard.tcl]
read_guides $::env(ECO1_ROUTE_GUIDES)
v1_guard_add
detailed_route -output_drc $flow_dir/$::env(ECO1_ROUTE_NAME)_drc.rpt -droute_end_iter $droute_iterations -verbose 1
v1_guard_remove
check_antennas
global_connect
flow_check_supplies

# DATABASE
# Written before the extraction, which reorders the wires and drops the router's minimum-area patches.
flow_write_db $::env(ECO1_ROUTE_NAME)

# TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/$::env(ECO1_ROUTE_NAME).spef
foreach corner $::flow_corners {
  read_spef -corner $corner $flow_dir/$::env(ECO1_ROUTE_NAME).spef
}
flow_read_sdc
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
