set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)
set corner [string toupper $::env(VIEW_CORNER)]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]

# LIBRARIES
# A session holds one corner: with several loaded, every model would get the slow corner's clock-to-output. The macros
# have one view, which serves every corner.
# The releases are the platform's; the fast corner also has a later SIMPLE release, which the platform does not use.
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro [list $bank_master $fragment_master $regfile_master] {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $flow_dir/6_final.odb
read_spef $views_dir/erquy_dpe.spef

# CONSTRAINTS
source [file join [file dirname [info script]] held_enables.tcl]
set ::clock_tree_built 1
set ::timing_model 1
read_sdc [file join [file dirname [info script]] .. constraints $mode.sdc]

# MODEL
set name erquy_dpe_${mode}_$::env(VIEW_CORNER)
write_timing_model -library_name $name -cell_name erquy_dpe $views_dir/$name.lib.partial
file rename -force $views_dir/$name.lib.partial $views_dir/$name.lib
