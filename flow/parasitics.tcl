source [file join [file dirname [info script]] setup.tcl]
set views_dir $::env(VIEWS_DIR)
read_db $flow_dir/6_final.odb

# EXTRACTION
# The kit's rules hold one RC corner, so one SPEF serves the slow, typical and fast views alike.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/erquy_dpe.spef.partial
file rename -force $views_dir/erquy_dpe.spef.partial $views_dir/erquy_dpe.spef
