Branch groups at the tree stage
===============================

Question: which clock structure brings every core sink within 335 ps at SS and the core skew within 70 ps at the
tree stage, the budget that leaves room for the routed wire and the ECO (Plan, Clocking).

Runs: flow/cts.tcl and flow/cts_pad.tcl of each trial on the placed and repaired database of run
make_signoff_026a4ba (repair.odb; synthesis and placement are unchanged since), 4 threads, slow corner, functional
mode, clock wires estimated on M5 as the tree stage does. Trunk arrivals from flow/trunk.tcl after the pads. The last
trial also ran flow/cts_repair.tcl (hold repair and the test-enable tree) and the trunk report at SS, TT and FF on
its database. The flow at commit a9f80fe is the last trial's.

What changed against release 1.0, in every trial: registers that no fine-grained gate drives, and SRAM clock pins,
hang on clock gates of their own (leaf gates, enable tied high), so the tree builder sees only gates; each region's
gates are cut by place into groups, each behind a copy of the region's gate on the hub net; each group's tree is
built while its gate stands at the group's centre, and a repeated spine joins the branch driver at the hub to that
root.

Findings along the way:

- The tree builder's clock-net repair buffered the hub net toward the gates where they stood during the build, and
  a gate copy's clock pin then came 150 ps after the edge. The flow now takes those buffers off the hub net.
- With only gates as sinks the builder clusters nothing below 200 sinks and ends its levels at 15 sinks, so leaf
  buffers drove up to 20 gates at 127 ps of slew. A fanout limit of 6 bounds them.
- The group pads aimed at the latest group's mean in each round, and each pad's overshoot raised it: twelve rounds
  took every group from about 320 to 395 ps. The target is now fixed before the first pad.
- An ICGx4 took 75 ps to an SRAM clock pin; an ICGx8DC drives them now.
- A leaf split that hangs its groups below the leaf adds a stage; the split groups now hang beside the leaf, fed from
  its input net.

Results, core sinks at SS after the tree stage's pads (earliest to latest, median):

.. code-block:: text

   spine repeater every 100 um, groups cut above 300 um reach    327.0 to 380.7 (group figures)
   every 150 um, same                                            302.3 to 370.8, median 320.9
   every 150 um, cut above 250 um, leaf splits from 70 ps        289.6 to 338.9, median 307.1
   as above, cut above 220 um                                    306.8 to 355.5, median 318.5
   cut by span instead (groups over 100 um wide)                 309.8 to 377.2, median 326.6
   fine-grained gates of 9 to 16 registers as ICGx4, reach 250   301.0 to 358.2, median 316.9
   same, reach 270 / 230                                         309.2 to 354.3 / 307.7 to 364.7
   same, hub driver BUFx24                                       300.5 to 356.4, median 318.3
   a hub driver for each region                                  310.2 to 360.0, median 325.5
   branch drivers and repeaters BUFx24                           322.0 to 366.3, median 334.3
   ICGx6p67DC back, one hub driver, late leaves move to any      291.1 to 332.4, median 311.5
   group of their region (commit a9f80fe)
   same, groups also cut above 90 um of span                     296.9 to 343.3, median 311.0

Before the pads, the 150 um spacing brought the farthest groups' means 15 to 20 ps earlier than 100 um (tx_south
320.1 to 304.8 ps, merge 342.9 to 323.4 ps). An earlier trial with a repeater every 60 um came another 27 to 34 ps
later, but it also had leaf clusters of 8 within 30 um and the tree builder's own leaf buffer, so that figure does not
isolate the spacing.

The per-region hub drivers loaded the root mux (84 ps of slew, 60.3 ps at its output against 38.7) and brought every
gate 17 ps later. The ICGx4 for 9 to 16 registers lightened the leaves but took every gated register about 10 ps
later. Cutting by span alone gave the near groups shallow trees and left the far groups, which set the pad target,
deep.

The flow at commit a9f80fe, after hold repair (cts.odb), trunk report on the placement estimate:

.. code-block:: text

   corner  core latest  core skew  fab latest  fab skew  port registers (core / fab)  gate spread
   SS      330.3 ps     41.3 ps    269.4 ps    33.6 ps   16.9 / 19.2 ps               2.9 ps
   TT      261.9 ps     37.5 ps    204.9 ps    26.2 ps   15.1 / 13.5 ps               2.9 ps
   FF      228.8 ps     38.9 ps    171.4 ps    22.9 ps   14.6 / 12.7 ps               3.0 ps
   TRUNK PASS at each corner

   hold repair: 8,414 hold buffers (10,736 at the same stage of make_signoff_026a4ba)
   worst setup -0.8 ps, worst hold +8.0 ps (flow SDC, before global route)

Against release 1.0's tree stage (make_signoff_234d5bd: latest 404.4 ps at SS), the latest core sink comes 74 ps
earlier. The tree has 29 core groups, 24 of them on gate copies, 189 leaf gates for ungated registers and 21 SRAM
gates.

Not checked here: the routed figures, the ECO's effect on them, and the clock-tree slews on routed wires; the whole
sign-off run from a clean checkout of commit b353bfe, whose flow differs from a9f80fe only in the ECO, is the run that covers them (make_signoff_b353bfe).
