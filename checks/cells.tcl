set database $::env(CHECK_DB)
set figures_path $::env(CHECK_FIGURES)
set slvt_limit_pct 28.0
set macro_count_expected 13

# LIBRARIES
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_128x64 fakeregfile_64x64} {
  read_lef $lef_dir/$macro.lef
}
if {![file exists $database]} {
  puts "CELLS FAIL: no database $database"
  exit 1
}
read_db $database

# COUNTS AND AREAS
# Tap cells are counted as standard cells; filler and decap cells are left out of counts and areas.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set counts [dict create L 0 R 0 SL 0]
set areas [dict create L 0.0 R 0.0 SL 0.0]
set cells 0
set cell_area 0.0
set taps 0
set skipped 0
set macros 0
set macro_area 0.0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    incr skipped
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    lappend unknown $name
    continue
  }
  if {[string match TAPCELL* $name]} {
    incr taps
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  dict incr counts $vt
  dict set areas $vt [expr {[dict get $areas $vt] + $area}]
}

# FIGURES
set failures {}
if {[llength $unknown]} {
  lappend failures "[llength $unknown] instances of unknown masters, first [lindex $unknown 0]"
}
if {$cells == 0 || $core_area <= 0.0} {
  puts "CELLS FAIL: no standard cells or no core area in $database"
  exit 1
}
set slvt_count_pct [expr {100.0 * [dict get $counts SL] / $cells}]
set slvt_area_pct [expr {100.0 * [dict get $areas SL] / $cell_area}]
set utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set figures [dict create]
dict set figures cells $cells
dict set figures tap_cells $taps
dict set figures filler_decap_cells_excluded $skipped
dict set figures lvt_cells [dict get $counts L]
dict set figures rvt_cells [dict get $counts R]
dict set figures slvt_cells [dict get $counts SL]
dict set figures slvt_count_pct [format %.2f $slvt_count_pct]
dict set figures slvt_area_pct [format %.2f $slvt_area_pct]
dict set figures cell_area_um2 [format %.1f $cell_area]
dict set figures macros $macros
dict set figures macro_area_um2 [format %.1f $macro_area]
dict set figures core_area_um2 [format %.1f $core_area]
dict set figures utilization_pct [format %.2f $utilization_pct]
file mkdir [file dirname $figures_path]
set out [open $figures_path w]
dict for {key value} $figures {
  puts [format "%-28s %s" $key $value]
  puts $out "$key $value"
}
close $out

# LIMITS
# The requirement counts SLVT cells, so the share by count is the limit and the share by area is reported only.
if {$slvt_count_pct > $slvt_limit_pct} {
  lappend failures [format "SLVT share %.2f%% of cells is over %.0f%%" $slvt_count_pct $slvt_limit_pct]
}
if {$macros != $macro_count_expected} {
  lappend failures "$macros macros, expected $macro_count_expected"
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "CELLS FAIL: $failure"
  }
  exit 1
}
puts "CELLS PASS"
