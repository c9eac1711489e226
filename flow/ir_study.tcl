# STATIC DROP STUDY OF SUPPLY STRAP VARIANTS
# Not a flow stage. It rebuilds the supply grid of a routed database with one variant of the upper straps and writes
# the static VDD drop at the slow corner, with every net and input toggling at 0.2 of the clock rate. The signal wires
# and the fill are removed first, since the new straps would short them; the cells stay where they were placed.
#   FLOW_DIR=<folder for the output> IR_DB=<routed .odb> IR_VARIANT=<name> openroad -exit flow/ir_study.tcl
# Variants: base (the grid of run make_signoff_be8d317: M7, M8 and M9 every 21.6 um), m7 (M7 at 10.8), m7x4 (M7 at
# 5.4), m7w (M7 twice as wide at 21.6), m8 (M7 and M8 at 10.8), m9 (M7, M8 and M9 at 10.8).
set ::flow_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(IR_DB)
set ::clock_tree_built 1
read_sdc $flow_root/constraints/func.sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst [$block getInsts] {
  if {[string match FILLER* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}

set variant $::env(IR_VARIANT)
set pitches [dict create M7 21.6 M8 21.6 M9 21.6]
set m7_width 0.544
switch $variant {
  base {}
  m7 { dict set pitches M7 10.8 }
  m7x4 { dict set pitches M7 5.4 }
  m7w { set m7_width 1.088 }
  m8 { dict set pitches M7 10.8; dict set pitches M8 10.8 }
  m9 { dict set pitches M7 10.8; dict set pitches M8 10.8; dict set pitches M9 10.8 }
  default { error "unknown variant $variant" }
}

# The grid of flow/pdn.tcl with the variant's upper straps.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.5 -pitch [dict get $pitches M7] -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch [dict get $pitches M8] -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch [dict get $pitches M9] -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name macros -macro -voltage_domains CORE -halo "$macro_halo $macro_halo $macro_halo $macro_halo" \
  -cells [list $bank_master $fragment_master $regfile_master]
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

# ANALYSIS
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
set_power_activity -input -activity 0.2
set_power_activity -global -activity 0.2
set_pdnsim_net_voltage -net VDD -voltage 0.63
analyze_power_grid -net VDD -corner slow -voltage_file $flow_dir/ir_$variant.csv
