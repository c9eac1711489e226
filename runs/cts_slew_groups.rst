Clock-tree slews at the tree stage: spine spacing, group size, buffer centring and the scan clock's repeater
============================================================================================================

Question: which changes to the clock stages take the clock-tree pins that run ``make_signoff_855f394`` (release 1.1)
left over the slew bound (93 pins over 60 ps at TT after route) off the list, without breaking the trunk's insertion,
skew and port-register bounds, judged at the tree stage with hold repaired and with parasitics from a global route.

Runs: the three clock stages (flow/cts.tcl, flow/cts_pad.tcl, flow/cts_repair.tcl) of commit 0cd021c from the repaired
database of run ``make_signoff_b353bfe`` (the same as that of run ``make_signoff_855f394``), in scratch folders, 4
threads each, with settings added at the end of a copy of flow/settings.tcl. All three have spine_repeat 100 and a
BUFx16f repeater on the scan clock's 147 um wire from its hub buffer to the fab root mux (the second round of run
``cts_spine_repeat``):

- v1: neither of the two new steps (``centre_reach`` 100000, ``group_maximum`` 100000).
- v2: tree buffers centred (``centre_reach`` 60 um, ``centre_gain`` 15 um, up to 3 passes; flow/cts_pad.tcl, Driver
  centring).
- v3: as v2, and every branch group of over 2,000 registers cut by place (``group_maximum`` 2000; flow/cts.tcl, Branch
  groups). Only the always-on branch's north group (3,305 registers across the whole north strip) is over it; it
  became north_w (1,658) and north_e (1,647), the second on a new copy of the always-on gate.

Each tree-stage database then got a global route as flow/groute.tcl lays it (the same layers, reserves and congestion
passes, without its repair), and the slew of every input pin on a clock net (21,519 to 21,551 pins) was read from the
global routes' parasitics as the worse of the two loaded corners (SS and FF), so the figures are SS figures. The
trunk report (flow/trunk_report.tcl) read each database at SS with wires estimated from placement; the hold buffers
were counted by class with flow/hold_classes.tcl on the same databases (FF, wires estimated from placement). The
150 um column is the tree stage of run ``make_signoff_855f394``, measured the same way in run ``cts_spine_repeat``. None
of these databases was routed in detail.

.. code-block:: text

                                          150 um     v1         v2         v3
   clock-net input pins over 87.6 ps      74         16         20         5
   clock-net input pins over 80 ps        93         23         26         9
   clock-net input pins over 70 ps        129        50         46         39
   clock-net input pins over 60 ps        244        134        120        108
   worst pin                              153.9 ps   125.0 ps   150.3 ps   93.6 ps
   core insertion at SS                   330.3 ps   334.6 ps   341.4 ps   332.9 ps
   core skew at SS                        41.3 ps    38.6 ps    44.1 ps    33.8 ps
   always-on branch skew at SS                       35.2 ps    43.7 ps    32.0 ps
   core port registers from the mean      16.9 ps    20.8 ps    21.2 ps    12.6 ps
   gate clock-pin spread                             2.9 ps     2.9 ps     4.4 ps
   buffers centred                                   0          13         11
   hold buffers at the tree stage         8,414      9,203                 9,331

What each change did:

- Centring alone (v2) moved 13 tree buffers and took the merge group north's leaf splits (clock_leaf_split_104 to
  _107, 85 to 91 ps in v1) off the list, but one of the moves was clkbuf_4_10__f_clk_core_on, the always-on north
  group's buffer that had stood at the die's north edge 80 um east of its eleven loads: its loads then read up to
  150.3 ps (clock_leaf_split_80/A), since its input net grew by the distance it moved and the leaf splits below it
  still spread over 80 um.
- Cutting the always-on north group (v3) removed that tree: its two halves' leaf nets left the list, and with it the
  gate copies of _110924 and _110898 (112 to 117 ps in v1). The core's latest sink came 1.7 ps earlier than v1 and the
  port registers 8.2 ps nearer their mean. In v3 the centring moved 11 buffers, none of them in the always-on north
  groups.
- The 9 pins over 80 ps left in v3 are eight level-4 buffers of the transmit group tx_west_s_e, which its tree root
  clkbuf_0_clk_tx_west_s_e (a BUFx12f) drives 16 at a time (84.3 to 93.6 ps), and the scan clock repeater's own input
  (84.3 ps).

The scan clock's repeater is not taken. It took the fab root mux's scan input from 101.5 ps (run ``cts_spine_repeat``)
to 70.1 ps, but its own input read 84.3 ps, so the wire still holds a pin over the bound, and it made the fab's
scan_clk arrival later: at SS, with the shift-mode constraints and wires estimated from placement, the mux input's
arrival went from 69.4 ps (the tree stage of run ``cts_spine_repeat``, 100 um) to 111.2 ps (v1). The flow's constraints
give the functional ports the shift mode's budget at scan_clk's mean, which the core's sinks set, so the later fab
clock made the fab inputs' hold repair at the tree stage grow from 7,691 to 9,203 buffers (ring_in_data 332 to 1,272,
m_axi_rdata 1,009 to 1,431). Without it the fab root mux's scan input stays at about 101.5 ps here (107.9 ps at TT
after route in release 1.1) and stays on the pending list.

Taken into the flow (commit fd2acf9): spine_repeat 100, the centring step and ``group_maximum`` 2000, without the scan
clock's repeater.

Third round, on the flow as taken (commit f5606b4: v3 without the scan clock's repeater), 4 threads for v4 and 3 for
v5: only the tree builder's root buffer of each group (``-root_buf`` in flow/cts.tcl, a BUFx12f) was changed in a
copy of flow/cts.tcl, to find what drives the transmit group tx_west_s_e's level-4 buffers over the bound. The builder
ends that group's H-tree at depth 2 (its log: "Path depth 2 - 2", 14 dummy loads), so the root drives 16 BUFx12f
inputs over its 24 x 36 um region.

.. code-block:: text

   root buffer                            BUFx16f (v4)   BUFx24 (v5)
   clock-net input pins over 87.6 ps      1              9
   clock-net input pins over 80 ps        3              13
   clock-net input pins over 70 ps        34             33
   clock-net input pins over 60 ps        79             80
   worst pin                              101.5 ps       101.5 ps
   core insertion at SS                   333.9 ps       340.3 ps
   core skew at SS                        37.9 ps        34.9 ps
   core port registers from the mean      16.5 ps        14.6 ps
   hold buffers at the tree stage         8,058          7,322

With a BUFx16f root, tx_west_s_e's level-4 inputs read 76.1 to 80.8 ps, and the only pin over 87.6 ps is the fab root
mux's scan input (101.5 ps). A BUFx24 root made them worse (up to 99.4 ps): its larger input loads the spine's last
repeater. The BUFx16f root is not in the whole run that was started before this round ended; it is the next change
for the clock stages.

The whole run started from commit fd2acf9 (8 threads; the flow as taken) has the same tree at its tree stage,
measured the same way: 6 clock-net input pins over 87.6 ps, 9 over 80, 38 over 70 and 108 over 60 of 21,547; the worst
are the fab root mux's scan input (101.5 ps) and tx_west_s_e's level-4 inputs (84.3 to 93.6 ps).
