Spine repeater spacing against the clock-tree slews (tree stage and global route)
=================================================================================

Question: whether a shorter spacing of the spine repeaters takes the clock-tree pins over the slew bound off the
spines without breaking the trunk's insertion, skew and port-register bounds, judged at the tree stage with hold
repaired and with parasitics from a global route.

Runs: the three clock stages (flow/cts.tcl, flow/cts_pad.tcl, flow/cts_repair.tcl) of commit 855f394 from the repaired
database of run make_signoff_b353bfe (the same as run make_signoff_855f394's), in scratch folders with only
``spine_repeat`` changed in a copy of flow/settings.tcl, 4 threads each. Each tree-stage database then got a global
route as flow/groute.tcl lays it (the same layers, reserves and congestion passes, without its repair), and the slew
of every input pin on a clock net was read from the global routes' parasitics as the worse of the two loaded corners
(SS and FF), so the figures are SS figures. The trunk report (flow/trunk_report.tcl) read each tree-stage database at
SS with wires estimated from placement. The baseline is the tree-stage database of run make_signoff_855f394 (150 um),
measured the same way. None of these databases was routed in detail.

.. code-block:: text

   spine_repeat                           150 um (release 1.1)  100 um       75 um
   spine repeaters                        20                    37           54
   clock-net input pins over 87.6 ps      74                    17           30
   clock-net input pins over 60 ps        244                   132          142
   worst pin                              153.9 ps              125.0 ps     136.0 ps
   core insertion at SS                   330.3 ps              334.6 ps     358.4 ps (over 350)
   core skew at SS                        41.3 ps               38.6 ps      59.8 ps
   core port registers from the mean      16.9 ps               20.8 ps      26.4 ps (over 25)
   hold buffers at the tree stage         8,414                 7,691        8,130
   setup at the tree stage (flow SDC)     -0.8 ps               +1.8 ps      +2.1 ps

At 100 um every spine segment's load left the list of pins over 87.6 ps. The 17 left are the always-on group's leaf
buffers and gates under its long level-4 nets (clkbuf_leaf_31 and _33 of clk_core_on, gate copies of _110924), the
leaf-split buffers clock_leaf_split_80 to _82 and _104, the transmit group tx_west_s_e's level-4 buffers, and the fab
root mux's scan_clk input (101.5 ps). At 75 um the extra repeaters took the core's latest sink to 358.4 ps, over the
350 ps limit, and the padding moved the tx and merge groups so that the port registers reached 26.4 ps.

An earlier trial at 100 um (run cts_groups) saw the farthest groups' means 15 to 20 ps later at the tree stage and
kept 150 um. Here the trunk report reads the 100 um tree's latest core sink 4.3 ps later than the 150 um tree's (334.6
against 330.3 ps), with the same estimate from placement (clock wires on M5), which keeps the plan's tree-stage budget
of 335 ps by 0.4 ps. That estimate does not see that the router lays the spines' long segments on M4 and M5 (run
make_signoff_855f394); the slews above, from the global route, do.

Second round, both with spine_repeat 100: the scan clock's wire from its hub buffer to the fab root mux (147 um) got
a BUFx16f every spine_repeat um (one here), and the tree builder got ``-distance_between_buffers`` of 80 or 50 um for
its upper levels (runs/cts_spine_repeat.diff holds both changes; each variant's settings add
``tree_buffer_distance``).

.. code-block:: text

   distance_between_buffers               none (100 um above)   80 um        50 um
   clock-net input pins over 87.6 ps      17                    321          139
   worst pin                              125.0 ps              312.4 ps     268.9 ps
   core insertion / skew at SS            334.6 / 38.6 ps       418.2 / 178.2 ps   338.0 / 36.7 ps
   hold buffers at the tree stage         7,691                 10,064       8,553
   fab root mux scan_clk input            101.5 ps              72.2 ps      64.9 ps

The builder's wire buffers made the upper levels worse, not better: it laid them as BUFx12f segments whose next
input read up to 312 ps, and at 80 um the receive tree's skew reached 178 ps. That option is dropped. The scan clock's
repeater took the fab root mux's scan input from 101.5 to 64.9 and 72.2 ps, with 84.3 ps at the repeater's own input,
both under 87.6 ps at SS.

Not taken into the flow yet: the routed insertion at 150 um came out 8.8 ps above the tree stage's (339.1 against 330.3
ps), so 100 um would land near 343 ps routed, inside the limit, but only a whole run can show it, and it leaves 17 pins
over the SS bound that need shorter upper levels in the always-on group and a repeater on the scan clock's
wire. The next whole run should take spine_repeat 100 and the scan clock's repeater; the always-on group's long levels need
another way than the builder's wire buffers, for example cutting that group further by place, as the branch groups
were cut.
