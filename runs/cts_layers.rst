Clock-tree slews at the tree stage: clock routing layers, the group trees' top buffer, the scan clock's wire and hold repair beside the worst setup path
========================================================================================================================================================

Question: why the clock-tree pins that run ``make_signoff_fd2acf9`` left over the slew bound (10 pins over 60 ps at TT
after route) are slow, which change to the clock stages takes them off the list, and why that run lost 19 ps of setup
at SS against release 1.1 on the reorder banks' write-data path; judged at the tree stage with hold repaired and with
parasitics from a global route, as run ``cts_slew_groups`` did. None of the databases below was routed in detail.

Measurements
------------

Slews: a global route as flow/groute.tcl lays it (the same layers, reserves and congestion passes, without its
repair), and the slew of every input pin on a clock net read from the global routes' parasitics as the worse of the
two loaded corners (SS and FF), so the figures are SS figures. Trunk: flow/trunk_report.tcl at SS, with wires
estimated from placement unless the table says global route (the report's estimate replaced by the same global route
and its parasitics). Timing: report_checks at SS and FF with wires estimated from placement, as the tree stage reads
it.

Why the pins are slow
---------------------

The routed database of run ``make_signoff_fd2acf9`` (6_final.def) has every spine net on M4 and M5: the receive spine's
first segment (clk_rx, 80 um) on M4 and the always-on south group's last segment (86 um, into
clkbuf_0_clk_core_on_south) on M5, though these nets carry the spine rule (three times the width on M6 and M7). The
global route of that run's tree stage (groute.guide) puts them on M4 and M5 too. The flow allowed clock nets M4 to
M7, and the global router gives the clock layer range only to clock nets that reach no register clock pin; it chose
the lower pair. The scan clock's wire from its hub buffer to the fab root mux (140 um) is on M4 and M5 as well.

Same tree, other layers (the tree-stage database of run ``make_signoff_fd2acf9``, 21,547 clock-net input pins)
--------------------------------------------------------------------------------------------------------------

.. code-block:: text

   clock layers                               M4 to M7 (as run)   M6 to M7
   clock-net input pins over 87.6 ps          6                   1
   clock-net input pins over 80 ps            9                   1
   clock-net input pins over 70 ps            38                  20
   clock-net input pins over 60 ps            108                 68
   clkbuf_0_clk_core_on_south/A               50.4 ps             24.1 ps
   clock_spine_rx_112340/A                    52.0 ps             25.8 ps
   clkbuf_4_15_0_clk_tx_west_s_e/A            93.6 ps             65.1 ps
   u_clock_ctrl.u_mux_fab.u_mux/B1 (scan)     101.5 ps            100.4 ps
   global-route overflow                                          0

With M6 and M7 the spines and upper tree levels halve, and tx_west_s_e's level-4 inputs (whose root drives 16 of
them) fall from 84.3 to 93.6 ps to about 65 ps. The global router dropped the spine rule on 7 nets to relieve
congestion (GRT-0273: the reorder south and always-on branch nets clk_reorder_south and clk_core_on, and first-level
nets of the receive, reorder north and merge south groups); they stay on M6 and M7 at the minimum width.

The fab root mux's scan input does not move: the scan clock's wire stays on M4 and M5. With the spine rule assigned
to that net (scan_clk_port_buffered) as well, the global router puts it on M6 and M7 and the mux input reads 39.3 ps
(the core root mux's scan input 30.9 ps, from 25.3 ps). A larger port buffer on the old layers did little: 99.0 ps
with a BUFx16f and 97.5 ps with a BUFx24, against 101.5 ps with the BUFx12f, since the wire's resistance dominates.
A lower-resistance wire makes the fab's scan arrival earlier, not later, unlike the repeater of run
``cts_slew_groups``.

Whole tree stage
----------------

The three clock stages (flow/cts.tcl, flow/cts_pad.tcl, flow/cts_repair.tcl) of commit 39e1d0d with settings added at
the end of a copy of flow/settings.tcl and a BUFx16f as the tree builder's root buffer, from the repaired database of
run ``make_signoff_b353bfe``, as the third round of run ``cts_slew_groups`` (its v4 is the first column), 4 threads each:

- v6: clock layers M6 to M7, wires of those nets estimated on M5 as before.
- v8: clock layers M6 to M7, estimated on M6, where they are now routed.

Neither had the spine rule on the scan clock's wire.

.. code-block:: text

                                          v4 (M4-M7)   v6           v8
   clock-net input pins over 87.6 ps      1            0            0
   clock-net input pins over 80 ps        3            0            2
   clock-net input pins over 70 ps        34           17           15
   clock-net input pins over 60 ps        79           34           35
   worst pin                              101.5 ps     74.8 ps      83.5 ps
   core insertion at SS                   333.9 ps     333.9 ps     326.9 ps
   core skew at SS                        37.9 ps      37.9 ps      37.8 ps
   core port registers from the mean      16.5 ps      16.5 ps      17.1 ps
   fab port registers from the mean       17.0 ps      17.0 ps      16.9 ps
   gate clock-pin spread                  4.4 ps       4.4 ps       2.7 ps
   hold buffers at the tree stage         8,058        8,058        7,117
   worst setup / hold, flow's estimate    +0.7 / +8.4  +0.7 / +8.4  +3.8 / +9.8

v6 has the same tree as v4 (the estimate is unchanged); only the global route differs. In v6 the highest pins are the
hub gates' clock inputs (70.4 to 74.8 ps; the hub net reaches the gates and is routed on the signal layers), which
run ``make_signoff_fd2acf9`` read at up to 55.0 ps at TT after route. In v8 the estimate changes the tree: 941 fewer
hold buffers and 7 ps less insertion; its two pins over 80 ps are leaf splits of the fab tree in the south band
(clock_leaf_split_78 and _79, 83.5 ps), fed from clkbuf_4_9__f_clk_fab over about 40 um.

The trunk of v8 and of run ``make_signoff_fd2acf9``'s tree stage on their global routes (SS):

.. code-block:: text

                                          make_signoff_fd2acf9 tree   v8
   core insertion                         351.1 ps                    320.7 ps
   core skew                              39.5 ps                     45.5 ps
   core port registers from the mean      13.7 ps                     21.1 ps
   fab insertion                          282.8 ps                    270.5 ps
   fab port registers from the mean       20.1 ps                     24.6 ps
   gate clock-pin spread                  12.2 ps                     11.1 ps

Routed, run ``make_signoff_fd2acf9`` read 333.2 ps of core insertion, 52.6 ps of skew and port registers within 15.3
and 18.4 ps. v8 on its global route is 30 ps earlier, but its port registers lie further from the mean (the fab's
4.5 ps nearer the 25 ps bound): a figure to read on the routed database.

Hold repair beside the worst setup path
---------------------------------------

Run ``make_signoff_fd2acf9``'s worst setup path at SS (+13.4 ps) runs from u_reorder.read_bank[0] through the
write-data mux _072996_ (OA222) and a hold buffer (hold18301) to banks 0 and 1. At its tree stage the path had
24.5 ps; the hold buffer sits on the mux output, which the fast paths from u_reorder.queue_data_q[0][31] to bank 3
(50 ps of library hold) share. With the buffer removed from that database the path reads 47.8 ps and its hold
7.4 ps, and repair_timing -hold (10 ps margin) mends it on the fast path's own stages with setup margin 0 or 40 alike.

The tree stage's hold repair again on that run's tree (its cts_tree database and the flow of commit fd2acf9), with
-setup_margin 40 in the hold repair: 8,436 hold buffers against 8,486, no hold miss left over the 10 ps margin, the
worst setup 1.9 ps as before, and the write-data path through _072996_ at 68.8 ps instead of 24.5 ps (hold 32.0 ps at
bank 3). repair_timing -hold takes a stage only if its setup slack, less the margin, exceeds the buffer's delay. On
the v4 tree the same margin changed nothing (v7: the same 8,058 buffers and database size as v4).

Clock arrivals at the reorder banks
-----------------------------------

Sign-off's SS and FF extractions of run ``make_signoff_fd2acf9`` (its final database, func constraints, read with
OpenSTA): the worst path's launching register u_reorder.read_bank[0] and banks 0 and 1 have their clocks at 308.2,
308.4 and 307.3 ps at SS, so the path's 49 ps between launch (308.2 ps) and capture (259.1 ps) in sign-off's report are
the derates and margins of two unshared clock paths, not an early bank. Per bank:

.. code-block:: text

   bank   clock at SS   setup to its inputs (SS)   hold at its inputs (FF)   setup from its outputs (SS)
   0      308.4 ps      13.4 ps                    40.4 ps                   287.0 ps
   1      307.3 ps      14.9 ps                    45.2 ps                   331.7 ps
   2      291.5 ps      76.9 ps                    21.8 ps                   451.1 ps
   3      321.8 ps      72.4 ps                    7.8 ps                    465.9 ps

Banks 0 and 1 have room for a later clock on both the hold side and the read side. The ECO's SRAM clock step (flow/eco.tcl,
SRAM clocks) was run on that run's routed database before its ECO (route.odb, the ECO's own extraction and
constraints, both modes' clocks) up to the step, with the bounds as taken (setup under 35 ps, hold room 30 ps, output
room 60 ps):

.. code-block:: text

   bank   setup to inputs   hold at inputs   setup from outputs   after one BUFx4 pad ahead of its clock gate
   0      20.7 ps           39.1 ps          291.0 ps             41.3 / 25.8 / 266.4 ps
   1      19.0 ps           47.1 ps          338.8 ps             40.6 / 32.0 / 312.9 ps
   2      83.1 ps           21.2 ps          448.9 ps             no pad
   3      108.2 ps          -3.4 ps          463.3 ps             no pad (hold repaired later in the ECO)

A pad gives about 21 ps of setup at SS and takes 13 to 15 ps of hold at FF. The merge fragment SRAM (177.6 ps of
setup) gets none. Bank 1's setup reads 19.0 ps here against 21.4 ps in the first trial of the step, whose hold bound
(40 ps) left bank 0 without a pad.

Threshold-voltage swap to a setup target
----------------------------------------

flow/eco_swap.tcl of commit fd2acf9 on run ``make_signoff_fd2acf9``'s ECO database and its extraction (eco.odb,
eco_after.spef), with the paths it mends taken as those under 35 ps of setup instead of within 5 ps of a miss:

.. code-block:: text

                                          as run (5 ps)   35 ps target
   worst setup, this stage's reading      13.45 ps        39.10 ps
   worst hold, this stage's reading       4.40 ps         2.81 ps
   endpoints mended                       0               38
   cells to SLVT                          0               89, 12 of them back for hold (77 kept)

This stage's reading of the worst setup (13.45 ps) is sign-off's (13.4 ps) on that database. Sign-off was not run on
the swapped database.

Taken
-----

- Commit 856b8fb: clock layers M6 to M7, estimated on M6 (v8); a BUFx16f at the top of each group's tree; the spine
  rule on the scan clock's wire.
- Commit 42d280a: the tree stage's hold repair in two passes, the first with -setup_margin 40, the second without a
  bound for what the first left; the ECO's likewise with 30 ps. The two passes were not run together on a tree stage
  before the whole run ``make_signoff_42d280a``.
- The ECO's SRAM clock step with the bounds above (useful skew at the SRAMs, written in the plan's Clocking).
- The swap stage's 35 ps setup target (``swap_target`` in flow/eco_swap.tcl); a hold mend that cuts setup under 5 ps
  still goes back.


Not measured here: the routed slews, skew and setup of these changes together; the whole run that follows reads them.
