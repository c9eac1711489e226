Moved clock leaves in the ECO, to sign-off: SIGNOFF PASS
========================================================

Question: whether the whole flow, with the ECO moving the clock leaves that sizing could not mend (run
eco_leaf_split), closes the last open sign-off group, ``clocks``, and what the own checks give.

Run: a clean clone of commit e576015 beside an empty build folder, ``make groute NUM_CORES=8`` (05:40 to 06:17) and
``make route NUM_CORES=8`` (06:32 to 07:27). The clone was then pulled to commit 9f3a32b, which changes flow/eco.tcl
and adds reporting scripts, and ``make signoff NUM_CORES=8 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` rebuilt the ECO,
the swap stage, the final database and GDS (07:31 to 08:31); its sign-off was stopped at its start, since
signoff/pending still held the clocks row, which the ECO's own extraction showed to be stale (0 register clock pins
over 50 ps at TT, flow/clock_slews.tcl). Pulled to commit 026a4ba, which only removes that row, the same command
found every flow stage up to date, built the views and ran the whole sign-off and the own checks (08:38 to 09:27).
Each stage's stamp hashes the content of its inputs, and none of them differs between e576015 and 026a4ba except
flow/eco.tcl, which the ECO stage read at 9f3a32b as at 026a4ba. The detailed route came out byte for byte as the
route of run make_signoff_234d5bd.

Change against run make_signoff_234d5bd: the ECO moves a clock leaf whose every sink lies over 25 um away to their
centroid, instead of upsizing it. Two leaves moved: ``clkbuf_4_3__f_clk_rx_regs`` to its 7 registers at (279.2,
86.6) um and ``clkbuf_3_4__f_clk_tx_regs`` to its 8 registers at (64.7, 134.8) um; 22 other drivers were upsized as
before and ``wire12287``, a BUFx16f, had no larger size (62.2 ps at SS before the ECO).

Sign-off (``signoff run signoff/erquy_dpe.toml --record -j 12``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 353 s
   PASS  slack        36 of 36 items passed, 359 s
   PASS  drc          3 of 3 items passed, 949 s
   PASS  routing      5 of 5 items passed, 1221 s
   PASS  clocks       13 of 13 items passed, 1537 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS erquy_dpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   clocks  slew/func/TT  44.77 ps (at most 60), u_ring.stage1_data[25]$_DFFE_PP_/CLK; 0 of 17925 pins over
   slack   setup/func/SS +16.5 ps, u_reorder.jobs_q[0] to u_merge.prefetch_ref_q[11]
   slack   hold/func/FF  +2.2 ps, u_merge.rxf_push_data[130] to u_rx_fifo.g_bank[2].u_regfile.u_macro/wdata_in[2]

Own checks: trunk OPEN (signoff/pending), power, cells, xcheck and scan PASS.

===========================================  ==========================  ==========================
Figure                                       make_signoff_234d5bd        this run
===========================================  ==========================  ==========================
sign-off verdict                             OPEN, 27 passed             PASS, 28 passed
register clock pins over 60 ps at TT         10 (worst 78.3 ps)          0 (worst 44.8 ps)
setup, func SS                               +17.2 ps                    +16.5 ps
hold, worst (func and shift FF)              +1.8 ps                     +2.2 ps
hold buffers, tree stage and ECO             10,736 and 1,206            10,736 and 1,206
cells (taps included), SLVT share            97,971, 6.96%               97,971, 6.96%
standard-cell area (signoff), utilization    14,518 um2, 50.5%           14,518 um2, 50.5%
global-route overflow                        1 gcell (M6)                1 gcell (M6)
DRC markers, vias                            0, 931,553                  0, 931,069
wire length                                  868,592 um                  868,673 um
core insertion SS / TT / FF                  398.5 / 328.4 / 292.6 ps    398.7 / 328.6 / 292.7 ps
core skew SS / TT / FF                       110.0 / 99.9 / 94.4 ps      109.0 / 99.0 / 93.5 ps
fab insertion and skew at SS                 285.7 and 74.0 ps           287.2 and 74.4 ps
core port registers from the mean, SS        34.0 ps                     28.6 ps (32.1 TT, 35.6 FF)
fab port registers from the mean, SS         23.9 ps                     23.3 ps
static IR drop                               2.58%                       2.58%
power, full load                             136.34 mW                   136.32 mW
idle against full load                       9.0%                        9.0% (10.089 of 112.565 mW)
scan shift                                   22,899 bits, 0 mismatches   22,899 bits, 0 mismatches
four-state reset check                       0 of 420 samples            0 of 420 samples
===========================================  ==========================  ==========================

The trunk stays where it was: the moved leaves shifted their registers' arrivals by a few ps, and the core's latest
sink is still the always-on synchronizer at 398.7 ps (runs/clock_trace_make_signoff_234d5bd.txt traces its path on
the previous run, which had the same tree). Hold buffers by class (``make hold-classes``) are the same as in run
make_signoff_234d5bd: 2,569 at macro inputs, 4,914 at ports, 1,316 on scan hops between leaves, 33 across regions, 275
on crossings and 2,835 on functional paths, 11,942 in all (870.6 um2, 2.2% of the standard-cell area).

Files from this run: runs/make_signoff_026a4ba_layout.png (``make picture``), runs/trunk_report_make_signoff_026a4ba.txt
(``make trunk-report``), runs/ring_pins_make_signoff_026a4ba.csv (``make ring-pin-table``, 529 bits, every input bit
at its output bit's height, layer and width), runs/signoff.csv (``--record``).
