set ::flow_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
read_db $flow_dir/cts.odb
set ::clock_tree_built 1
flow_read_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

# GLOBAL ROUTE
# Signals on M2 to M7 and clocks on M4 to M7; every layer keeps a quarter of its tracks for the detailed router. Any
# overflow left is reported here and in the congestion file, and the detailed router takes it on: 15 rounds of
# congestion repair left 12 gcells over and 30 left 9 (run route_first), so 3 serve.
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment

# The ring's 529 bits a side enter at the west and east edges on M4 and M6; at the stock reserve on every layer the
# gcells beside those pins overflowed by up to 3 tracks (run route_first), while M4 and M6 were used to 35% and 22%
# over the block. Those two layers keep only a small reserve. A region adjustment on the edge strips made it worse
# (752 gcells over), so the reserve is set per layer.
foreach layer {M4 M6} {
  set_global_routing_layer_adjustment $layer $ring_layer_adjustment
}
pin_access
global_route -congestion_iterations 3 -congestion_report_file $flow_dir/groute_congestion.rpt -verbose -allow_congestion

# REPAIR WITH ROUTED WIRES
# Slew, setup and hold are repaired once more with the global routes' parasitics; the moved cells are routed again.
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/groute_congestion_repair.rpt -allow_congestion
estimate_parasitics -global_routing
# Setup is repaired to a margin above the flow's: in run make_signoff_4c9c026 the worst setup went from +0.4 ps here
# to -18.6 ps on the first detailed route's extraction and to -37.7 ps after the ECO's new detailed route, while the
# ECO's own repair, which times its new nets without wires, cannot hold a margin (run eco_patches).
set groute_setup_margin 40
repair_timing -setup -repair_tns 100 -setup_margin [expr {$setup_margin + $groute_setup_margin}]

# Hold is repaired after the tree, at placement. Repairing it again here ran single-threaded for over 20 minutes on
# 4,281 endpoints without finishing its first pass (run route_first), so the rest is left to the ECO on the routed
# database.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/groute_congestion_timing.rpt -allow_congestion

# ANTENNAS
# The kit has no antenna diode cell (GRT-0246), so antennas are only checked here; after it, the router's global
# routes were gone (EST-0005), so the guides and the database are written first.
write_guides $flow_dir/groute.guide
check_placement -verbose
check_antennas

# CHECKS
# Setup is worst at the slow corner and hold at the fast one, so the worst of both corners reads each.
report_worst_slack -max
report_worst_slack -min
report_tns
global_connect
flow_check_supplies
flow_write_db groute
