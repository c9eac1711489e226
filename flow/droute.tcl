set ::flow_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
read_db $flow_dir/groute.odb
set ::clock_tree_built 1
flow_read_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# SPINE RULE
# The spines' double width and spacing hold on M6 and M7 only: M4 and M5 allow only rectangles, and the wide wires'
# joins there broke that rule 74 times after 16 passes (run route_first). A rule that a database from before that
# change still carries on another layer goes back to the layer's own width and spacing.
set spine_rule [[ord::get_db_block] findNonDefaultRule clock_spine]
if {$spine_rule ne "NULL"} {
  foreach layer [[[ord::get_db] getTech] getLayers] {
    set layer_rule [$spine_rule getLayerRule $layer]
    if {$layer_rule eq "NULL" || [$layer getName] in $spine_layers} continue
    if {[$layer_rule getWidth] > [$layer getWidth]} {
      puts "spine rule on [$layer getName] set back to [$layer getWidth] dbu"
      $layer_rule setWidth [$layer getWidth]
      $layer_rule setSpacing [$layer getSpacing]
    }
  }
}

# DETAILED ROUTE
# The router starts from the global routes that the stage before wrote; its rule report stays with the stage. Its
# passes are bounded so that a few stubborn violations end the stage and show in the report.
read_guides $flow_dir/groute.guide
detailed_route -output_drc $flow_dir/droute_drc.rpt -output_maze $flow_dir/droute_maze.log \
  -drc_report_iter_step 5 -droute_end_iter $droute_iterations -verbose 1

# ANTENNAS
# The kit has no antenna diode cell, so the routed wires are only checked; a violation shows here and in sign-off.
check_antennas

# CHECKS
global_connect
flow_check_supplies
flow_write_db route
