# OpenSTA passes no rising edge through a clock gate whose ENA or SE is held at 1, which leaves the always-on gate's
# branch and the leaf gates of ungated registers unclocked, and in shift the branch of every gate. Declaring those
# enables unknown restores the clock arcs, as the flow's own constraints do.
set held_enables [get_pins {*u_gate_on*/ENA clock_leaf_gate_*/ENA}]
if {$mode eq "shift"} {
  set held_enables [concat $held_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == SE"]]
}
set_logic_dc $held_enables
