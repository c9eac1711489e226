source [file join [file dirname [info script]] setup.tcl]
set views_dir $::env(VIEWS_DIR)
read_db $flow_dir/6_final.odb

# ABSTRACT
# Every layer that the block uses is blocked whole, and the M9 straps are its supply pins.
write_abstract_lef -bloat_occupied_layers $views_dir/erquy_dpe.lef
