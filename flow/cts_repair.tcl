# Setup is repaired at the slow corner and hold at the fast one, with the clock tree built.
set ::flow_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
read_db $flow_dir/cts_tree.odb
set ::clock_tree_built 1
flow_read_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_estimate_layer
set_dont_use $dont_use_cells
estimate_parasitics -placement

# SETUP
# The tree's latencies replace the ideal clocks, so setup is repaired again; scan_en is free in this SDC, so shift
# paths are repaired alongside functional ones.
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
detailed_placement

# HOLD
# Every macro input takes its hold buffers here, as do the scan links between neighbouring flops.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
detailed_placement
check_placement -verbose

# CHECKS
estimate_parasitics -placement
# Setup is worst at the slow corner and hold at the fast one, so the worst of both corners reads each.
report_worst_slack -max
report_worst_slack -min
report_tns
global_connect
flow_check_supplies
flow_check_macros
flow_write_db cts
