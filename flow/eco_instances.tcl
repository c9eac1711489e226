# Every instance of a database with its master, one a line, for flow/eco_cones.py.
read_db $::env(ECO_INSTANCES_DB)
set out [open $::env(ECO_INSTANCES_LIST) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $out "[$inst getName] [[$inst getMaster] getName]"
}
close $out
