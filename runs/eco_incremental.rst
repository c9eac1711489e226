An ECO that keeps the unchanged nets' wires
===========================================

Question: can the ECO's detailed route keep the wires that its repair did not touch, so that the nets timed on the
first route's extraction keep their delays, where the whole-block reroute took the worst setup from +1.2 ps to
-37.7 ps (run make_signoff_4c9c026)?

Trial (flow/eco.tcl and flow/eco_route.tcl of commit a12d258, edited in the working tree; on the route database of
run make_signoff_4c9c026; 7 threads, 18:38-19:02): the repair as in that run (37 buffers for slew, 11 cells resized,
628 hold buffers), then each net that was new, whose pins changed, or that reached a cell that was new, resized or
moved, was marked changed: 1,373 nets, none of which still had a detailed wire after the repair and the legalizer.
The global router's guide file was cut to those 1,373 nets, and the detailed router ran in a session of its own on
the database with all other wires in place.

Result: pin access took 4 min 45 s at 3.1 GB, track assignment 5 s. In the first routing iteration the router's
memory rose by about 150 MB a second, to 19.1 GB at 10% of the iteration and 30.9 GB at 20%, and about 45 GB when
the memory guard of the trial stopped it with 2.5 GB of the machine's 47 GB left. The whole-block reroute peaks at
40.1 GB for the whole stage (run make_signoff_4c9c026). The router builds each window with the existing wires in it
and did not release them at this rate; a full iteration would have needed several times the machine's memory.

Outcome: the ECO keeps its whole-block reroute (flow/eco.tcl unchanged). The cause of the setup loss after that
reroute is met before routing instead: the global-route stage now repairs setup to 40 ps above the flow's margin
(commit 59f0502), not yet run through make.
