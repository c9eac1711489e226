source [file join [file dirname [info script]] setup.tcl]
set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)
read_db $flow_dir/6_final.odb
read_spef $views_dir/erquy_dpe.spef

# CONSTRAINTS
# The port budgets refer to a register near the mean clock arrival, which the extracted layout decides over every
# register, those behind held clock gates too.
source [file join [file dirname [info script]] held_enables.tcl]
set ::clock_tree_built 1
read_sdc $flow_root/constraints/$mode.sdc
write_sdc -no_timestamp $views_dir/erquy_dpe_$mode.sdc
