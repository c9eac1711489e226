source [file join [file dirname [info script]] setup.tcl]
read_db $flow_dir/swap.odb
set ::clock_tree_built 1
flow_read_sdc

# FILL
# The placer matches each gap's implant to its neighbours, so every flavor's decaps and fillers are offered. Their only
# metal is M1, which carries no signal route.
set fill_cells {}
foreach vt {L R SL} {
  foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
check_placement -verbose

# CHECKS
global_connect
flow_check_supplies
flow_check_macros
flow_check_constrained

# NETLISTS AND CONSTRAINTS
# The plain netlist leaves out the cells without logic, for simulation and timing; the physical one has every cell and
# the supply pins, for LVS.
write_def $flow_dir/6_final.def
write_verilog -remove_cells {TAPCELL_* FILLER_* FILLERxp5_* DECAPx*} $flow_dir/6_final.v
write_verilog -include_pwr_gnd $flow_dir/6_final_physical.v
write_sdc -no_timestamp $flow_dir/6_final.sdc

# DATABASE
# It is written last, because make takes it as the stage's result.
flow_write_db 6_final
