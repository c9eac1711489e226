source [file join [file dirname [info script]] setup.tcl]
read_db $flow_dir/floorplan.odb
flow_read_sdc

# CORE GRID
# M1 and M2 rails follow the rows, M5 and M6 straps carry them across the macros' rows, and the M8 and M9 mesh spreads
# the supply from the M9 straps, which are the block's supply pins. pdngen cannot join M6 to M8 without a landing on
# M7, so M7 straps under the M9 straps make that step.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The upper straps stand at 10.8 um: at 21.6 um the few M6 to M7 to M8 crossings above each register file carried
# its current, and the static drop there came to 5.6% (run ir_straps, which rebuilt the grid on the routed database of
# make_signoff_be8d317: 5.63% at 21.6 um, 3.13% with M7 at 10.8 um, 2.68% with M7 and M8, 2.54% with M7, M8 and M9).
# M7 carries 1.6% of the global router's demand, so the straps cost its signals little.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch $upper_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch $upper_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch $upper_strap_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default cut arrays break the kit's via spacing above M6, so these connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The SRAM and regfile supplies are M4 bars across each macro; the core's M5 straps drop onto them.
define_pdn_grid -name macros -macro -voltage_domains CORE -halo "$macro_halo $macro_halo $macro_halo $macro_halo" \
  -cells [list $bank_master $fragment_master $regfile_master]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# CHECKS
# The platform gives M8 and M9 no resistance, which stops the grid analysis; the kit's extraction values stand in.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
global_connect
flow_check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
flow_check_macros
flow_check_constrained
flow_write_db pdn
