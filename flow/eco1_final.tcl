# ECO 1 FINAL DATABASE
# The netlists, DEF and SDC of the ECO's routed database, as the base's final stage writes them.
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(ECO1_FINAL_INPUT)
set ::clock_tree_built 1
flow_read_sdc
check_placement -verbose

# CHECKS
global_connect
flow_check_supplies
flow_check_macros
flow_check_constrained

# NETLISTS AND CONSTRAINTS
write_def $flow_dir/6_final.def
write_verilog -remove_cells {TAPCELL_* FILLER_* FILLERxp5_* DECAPx*} $flow_dir/6_final.v
write_verilog -include_pwr_gnd $flow_dir/6_final_physical.v
write_sdc -no_timestamp $flow_dir/6_final.sdc

# DATABASE
flow_write_db 6_final
