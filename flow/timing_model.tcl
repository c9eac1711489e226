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
write_timing_model -library_name $name -cell_name erquy_dpe $views_dir/$name.model.lib

# PORT TIMING
# write_timing_model sets the SDC's derates, port delays and loads aside while it times the block, so its arcs carry
# neither the 5% OCV nor the memories' 10%, and a clock-to-output arc holds only the late arrival. Each port is timed
# here as the block's constraints read, then once more as the model builder saw it, and flow/timing_model_arcs.py
# moves the model's arcs onto the block's figures.
proc port_figures {} {
  set figures {}
  foreach port [get_ports *] {
    set pin [sta::get_port_pin $port]
    foreach edge {rise fall} {
      foreach property [list slack_max_$edge slack_min_$edge arrival_max_$edge arrival_min_$edge] {
        dict set figures [get_full_name $port] $property [get_property $pin $property]
      }
    }
  }
  return $figures
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

# An input with no load has no arc, though the timer gives its pin a slack as if it ended a path there.
proc drives {pin} {
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set found [$edges has_next]
  $edges finish
  return $found
}

# INPUT SLEW
# A check arc of the model is one number and cannot follow the slew at its pin, while the model builder times every
# input from an ideal edge. The setup side is therefore timed at the slowest edge a top may bring, which each input of
# the model then states as its max_transition. The slews round up the worst that the views trial's top registers
# gave at the block's inputs (56, 36 and 25 ps at SS, TT and FF). The hold side keeps the ideal edge, the fastest.
set input_slew [dict get {SS 60 TT 40 FF 30} $corner]
set_input_transition -max $input_slew [all_inputs -no_clocks]

set block_figures [port_figures]
set loads {}
foreach port [all_outputs] {
  dict set loads [get_full_name $port] [format %.3f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]
}

# A reset pin's bound ignores clock latency, but the model builder still takes the capture clock's latency off its
# arc. Its arc is therefore the data delay and the synchronizer's setup time alone, which a top's bound then reads as
# the block's own bound does.
set reset_arcs {}
foreach port [get_ports {core_rst_n fab_rst_n}] {
  foreach edge {rise fall} {
    set path_end [lindex [find_timing_paths -from $port -${edge}_from $port -path_delay max] 0]
    if {$path_end eq "" || ![$path_end is_path_delay]} {
      error "[get_full_name $port] has no bounded path on a $edge edge"
    }
    set data [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
    dict set reset_arcs [get_full_name $port] $edge [format %.3f [expr {($data + [$path_end margin]) * 1e12}]]
  }
}

unset_timing_derate
set_load 0 [all_outputs]
set_input_transition 0 [all_inputs -no_clocks]
set model_figures [port_figures]

# An input's check arc is its data delay less the register's clock latency, plus the check's own time. Its port's
# input delay and its clock's period and uncertainty stay the same in both timings, so the arc moves as far as the
# port's arrival plus slack (setup), or its arrival less slack (hold), moves.
proc port_arcs {figures port_name direction edge} {
  set arrival_max [dict get $figures $port_name arrival_max_$edge]
  set arrival_min [dict get $figures $port_name arrival_min_$edge]
  set slack_max [dict get $figures $port_name slack_max_$edge]
  set slack_min [dict get $figures $port_name slack_min_$edge]
  set arcs {}
  if {$direction eq "input" && [finite $arrival_max] && [finite $slack_max]} {
    dict set arcs setup [format %.3f [expr {-$arrival_max - $slack_max}]]
  }
  if {$direction eq "input" && [finite $arrival_min] && [finite $slack_min]} {
    dict set arcs hold [format %.3f [expr {$arrival_min - $slack_min}]]
  }
  if {$direction eq "output" && [finite $arrival_max]} {
    dict set arcs clock_to_output_max [format %.3f $arrival_max]
  }
  if {$direction eq "output" && [finite $arrival_min]} {
    dict set arcs clock_to_output_min [format %.3f $arrival_min]
  }
  return $arcs
}

set output [open $views_dir/$name.ports.partial w]
puts $output "port,arc,edge,block_ps,model_ps,load_ff,slew_ps"
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  set direction [get_property $port direction]
  set pin [sta::get_port_pin $port]
  if {[sta::is_clock $pin] || [sta::pin_case_logic_value $pin] ne "X" || ($direction eq "input" && ![drives $pin])} {
    continue
  }
  foreach edge {rise fall} {
    if {[dict exists $reset_arcs $port_name]} {
      puts $output "$port_name,reset,$edge,[dict get $reset_arcs $port_name $edge],,,$input_slew"
      continue
    }
    set block [port_arcs $block_figures $port_name $direction $edge]
    set model [port_arcs $model_figures $port_name $direction $edge]
    dict for {arc value} $block {
      if {$direction eq "input"} {
        puts $output "$port_name,$arc,$edge,$value,[dict get $model $arc],,$input_slew"
      } else {
        puts $output "$port_name,$arc,$edge,$value,,[dict get $loads $port_name],"
      }
    }
  }
}
close $output
file rename -force $views_dir/$name.ports.partial $views_dir/$name.ports.csv
