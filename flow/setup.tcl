set flow_dir $::env(FLOW_DIR)
set flow_root [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]

# LIBRARIES
# Every stage up to placement times the slow corner only; the macros have no other view. From the clock tree on, a
# stage that sets ::flow_corners before this file times the slow corner for setup and the fast one for hold.
source $platform_dir/liberty_suppressions.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro [list $bank_master $fragment_master $regfile_master] {
  read_lef $platform_dir/lef/$macro.lef
}
if {![info exists ::flow_corners]} {
  set ::flow_corners {}
}
set library_corners [expr {[llength $::flow_corners] ? $::flow_corners : {slow}}]
if {[llength $::flow_corners]} {
  define_corners {*}$::flow_corners
}
set corner_codes {slow SS typical TT fast FF}
foreach corner $library_corners {
  set code [dict get $corner_codes $corner]
  set corner_option [expr {[llength $::flow_corners] ? [list -corner $corner] : {}}]
  foreach vt {LVT RVT SLVT} {
    # The platform's own releases: the fast RVT corner also ships a later SIMPLE release, which the flow does not use.
    foreach group {AO INVBUF OA SIMPLE} release {211120 220122 211120 211120} {
      read_liberty {*}$corner_option $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_$release.lib.gz
    }
    read_liberty {*}$corner_option [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib]
  }
  foreach macro [list $bank_master $fragment_master $regfile_master] {
    read_liberty {*}$corner_option $platform_dir/lib/NLDM/$macro.lib
  }
}
