set ::flow_corners {typical}
source [file join [file dirname [info script]] .. flow setup.tcl]

set database $::env(POWER_DB)
set spef $::env(POWER_SPEF)
set activity_prefix $::env(POWER_ACTIVITY)
set figures_path $::env(POWER_FIGURES)

# LIMITS
# From the requirements, Targets: standard-cell power with all regions gated and the ring idle at most 20% of full
# load. A regional gate that the netlist keeps open in the idle window breaks that condition, and fails too. Below
# 90% of the registers annotated from simulation the figure rests on guessed activity, so it is no measurement.
set idle_limit_pct 20.0
set register_match_floor_pct 90.0

proc fail {message} {
  puts "POWER FAIL: $message"
  exit 1
}

# DATABASE AND PARASITICS
# An empty parasitics path asks for placement estimates, for a database before routing.
set input_files [list $database ${activity_prefix}full.activity ${activity_prefix}idle.activity]
if {$spef ne ""} {
  lappend input_files $spef
}
foreach path $input_files {
  if {![file exists $path]} {
    fail "no file $path"
  }
}
read_db $database
set ::clock_tree_built 1
read_sdc $flow_root/constraints/func.sdc
if {$spef ne ""} {
  read_spef $spef
} else {
  puts "POWER NOTE: no parasitics file, wires estimated from placement"
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_estimate_layer
  estimate_parasitics -placement
}

# PINS TO ANNOTATE
# A register keeps its RTL name with a synthesis suffix, as in u_merge.prefetch_tag_q[4]$_DFFE_PP_; its output takes
# that bit's activity, inverted in duty on QN. A cell or macro placed by name in the RTL (root clock multiplexers,
# SRAM and regfile macros) takes the activity of its output port. Tie cells hold their value. Clock gates are left
# to propagate from their enables, so a gate that the netlist holds open shows as open. Everything else propagates
# from these pins and the input ports.
proc rtl_name {name} {
  return [string map {\\ {}} $name]
}

set targets {}
set registers 0
foreach pin [get_pins -of_objects [get_cells *] -filter "direction==output"] {
  set pin_name [rtl_name [get_full_name $pin]]
  set slash [string last / $pin_name]
  set cell_name [string range $pin_name 0 [expr {$slash - 1}]]
  set port [string range $pin_name [expr {$slash + 1}] end]
  # GCLK is the output of the kit's clock gates and of nothing else.
  if {$port eq "GCLK"} {
    continue
  }
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $cell_name -> register]} {
    incr registers
    lappend targets [list $pin $register [expr {$port eq "QN"}] 1]
  } else {
    lappend targets [list $pin $cell_name.$port 0 0]
  }
}

# ANNOTATION
proc read_activity {path} {
  set activity [dict create]
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    lassign $line name density duty
    dict set activity $name [list $density $duty]
  }
  close $stream
  return $activity
}

# Densities are given per second and set in the library's time unit.
proc annotate {window} {
  global activity_prefix targets
  set activity [read_activity ${activity_prefix}${window}.activity]
  set seconds_per_unit [sta::time_ui_sta 1.0]
  set matched 0
  set registers_matched 0
  set unmatched {}
  foreach target $targets {
    lassign $target pin key invert is_register
    # A one-bit vector keeps its index in simulation and loses it in synthesis.
    if {![dict exists $activity $key] && [dict exists $activity ${key}\[0\]]} {
      set key ${key}\[0\]
    }
    if {![dict exists $activity $key]} {
      if {$is_register} {
        lappend unmatched $key
      }
      continue
    }
    lassign [dict get $activity $key] density duty
    if {$invert} {
      set duty [expr {1.0 - $duty}]
    }
    set_power_activity -pins $pin -density [expr {$density * $seconds_per_unit}] -duty $duty
    incr matched
    if {$is_register} {
      incr registers_matched
    }
  }
  # A tie cell has no input, so the tool would seed it with the default input activity.
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~TIEHI*"] -filter "direction==output"] {
    set_power_activity -pins $pin -density 0 -duty 1
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~TIELO*"] -filter "direction==output"] {
    set_power_activity -pins $pin -density 0 -duty 0
  }
  set inputs 0
  foreach port [all_inputs -no_clocks] {
    set name [rtl_name [get_full_name $port]]
    if {[dict exists $activity $name]} {
      lassign [dict get $activity $name] density duty
      set_power_activity -input_ports $port -density [expr {$density * $seconds_per_unit}] -duty $duty
      incr inputs
    }
  }
  return [list $matched $registers_matched $inputs $unmatched]
}

# Standard-cell power is the total less the macros and pads, in mW.
proc standard_cell_mw {} {
  set power [sta::design_power [sta::cmd_scene]]
  set total [lindex $power 3]
  set macro [lindex $power 19]
  set pad [lindex $power 23]
  return [expr {($total - $macro - $pad) * 1e3}]
}

# The idle window is measured with every regional gate and its copies closed; the always-on branch stays open.
set regional_gates {}
foreach region {tx rx reorder merge} {
  foreach gate [get_cells u_clock_ctrl.u_gate_$region.u_icg* -filter "ref_name =~ ICG*"] {
    lappend regional_gates [get_full_name $gate]
  }
}
set open_gates {}
set results {}
foreach window {full idle} {
  lassign [annotate $window] matched registers_matched inputs unmatched
  set match_pct [expr {$registers ? 100.0 * $registers_matched / $registers : 0.0}]
  puts [format "POWER %s window: %d pins annotated, %d of %d registers (%.1f%%), %d input ports" \
    $window $matched $registers_matched $registers $match_pct $inputs]
  if {[llength $unmatched]} {
    puts "POWER NOTE: registers with no simulated bit, for example: [lrange $unmatched 0 9]"
  }
  if {$match_pct < $register_match_floor_pct} {
    fail [format "only %.1f%% of the registers matched a simulated bit, against a floor of %.0f%%" \
      $match_pct $register_match_floor_pct]
  }
  foreach gate [get_cells u_clock_ctrl.u_gate_*.u_icg* -filter "ref_name =~ ICG*"] {
    set enable [get_property [get_pins -of_objects $gate -filter "lib_pin_name==ENA"] activity]
    set gated [get_property [get_pins -of_objects $gate -filter "lib_pin_name==GCLK"] activity]
    set gate_name [get_full_name $gate]
    puts [format "POWER %s window: %s enable duty %.3f, gated clock %.3g transitions/s" $window \
      $gate_name [lindex $enable 1] [lindex $gated 0]]
    if {$window eq "idle" && $gate_name in $regional_gates && [lindex $gated 0] > 0.0} {
      lappend open_gates $gate_name
    }
  }
  report_activity_annotation
  report_power
  dict set results $window [standard_cell_mw]
  dict set results ${window}_match_pct $match_pct
}

# FIGURES
set idle_mw [dict get $results idle]
set full_mw [dict get $results full]
if {!($full_mw > 0.0)} {
  fail "no full-load power"
}
set idle_pct [expr {100.0 * $idle_mw / $full_mw}]
set figures [open $figures_path w]
puts $figures [format "idle_mw %.3f" $idle_mw]
puts $figures [format "full_mw %.3f" $full_mw]
puts $figures [format "idle_pct %.1f" $idle_pct]
puts $figures [format "register_match_pct %.1f" [dict get $results full_match_pct]]
close $figures
puts [format "POWER standard cells: idle %.3f mW, full load %.3f mW, idle %.1f%% of full load (limit %.0f%%)" \
  $idle_mw $full_mw $idle_pct $idle_limit_pct]
set failures {}
if {[llength $open_gates]} {
  lappend failures "regional gates pass their clock in the idle window: $open_gates"
}
if {$idle_pct > $idle_limit_pct} {
  lappend failures [format "idle power is %.1f%% of full load, over the limit of %.0f%%" $idle_pct $idle_limit_pct]
}
foreach failure $failures {
  puts "POWER FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "POWER PASS"
