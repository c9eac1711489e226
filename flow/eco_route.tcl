# ECO DETAILED ROUTE
# The block placed and repaired by flow/eco.tcl, with every signal's detailed wires removed, is routed again from
# that stage's guides, written out, then extracted and timed once more.
set ::flow_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
read_db $flow_dir/eco_placed.odb
set ::clock_tree_built 1
flow_read_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# DETAILED ROUTE
# Under the V1 guard of flow/v1_guard.tcl: in run make_signoff_b353bfe, the router's vias on the M1 of 13 clock gates'
# clock pins stood 18.4 to 20.6 nm from the gates' own V1 cuts, and the rule deck marked those in its draw (V1.S.2).
source [file join [file dirname [info script]] v1_guard.tcl]
read_guides $flow_dir/eco.guide
v1_guard_add
detailed_route -output_drc $flow_dir/eco_drc.rpt -droute_end_iter $droute_iterations -verbose 1
v1_guard_remove
check_antennas
global_connect
flow_check_supplies

# DATABASE
# Written before the extraction: extract_parasitics reorders every net's wire in the database and drops the router's
# minimum-area patches. The routed database of run make_signoff_4c9c026, written after it, had none of the first
# route's 157,669 patches, and the sign-off rule deck found 28,037 M2 minimum-area markers on it; the same extraction
# on that run's route database left 0 of them (run eco_patches).
flow_write_db eco

# CHECKS
# The kit's rules hold one RC corner, so one SPEF serves both timing corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/eco_after.spef
foreach corner $::flow_corners {
  read_spef -corner $corner $flow_dir/eco_after.spef
}
puts "ECO after"
report_worst_slack -max
report_worst_slack -min
report_tns
