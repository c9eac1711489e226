source [file join [file dirname [info script]] setup.tcl]
read_db $flow_dir/stitch.odb
flow_read_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]
set_dont_use $dont_use_cells
estimate_parasitics -placement

# PORT BUFFERS
# Every switching port gets its own buffer, so the neighbour sees one known input and the port register one driver.
buffer_ports -inputs -outputs

# ELECTRICAL AND SETUP REPAIR
repair_design
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Upsizing in repair_timing can leave a long net over the slew limit, so the electrical repair runs once more.
repair_design
detailed_placement
check_placement -verbose

# CHECKS
global_connect
flow_check_supplies
flow_check_macros
flow_write_db repair
