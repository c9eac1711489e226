Clock tree with cut always-on group, centred tree buffers and 100 um spines, to sign-off: SIGNOFF PASS
======================================================================================================

Question: what the clock-stage changes of run ``cts_slew_groups`` (spine repeaters every 100 um, branch groups of over
2,000 registers cut by place, tree buffers far from their loads centred; commit fd2acf9) give after route, sign-off
and the own checks, against release 1.1 (run ``make_signoff_855f394``), and above all how many clock-tree pins stay
over the slew bound.

Run: ``make signoff NUM_CORES=8 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` in a clean clone of commit fd2acf9 (03:59 to
09:29), with the build folder seeded with the synthesis-to-repair results of run ``make_signoff_855f394``'s clone.
flow/settings.tcl had changed, so make's content stamps ran the floorplan and every stage after it again; the
floorplan, grid and scan stages ran in a first start at commit 0cd021c, stopped during placement, whose inputs to
those stages are the same as fd2acf9's. Synthesis kept its result. The floorplan, placed and repaired databases came
out the same size in bytes as release 1.1's. The first
detailed route and the ECO's route both ended with 0 violations; flow/v1_cuts.py read 233,425 router V1 cuts and
found 0 within 23 nm of a cell's own cut. The swap stage changed no cell (setup +13.45 ps, hold +4.40 ps before and
after).

Sign-off (``signoff run signoff/erquy_dpe.toml --record -j 12``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 987 s
   PASS  routing      5 of 5 items passed, 1378 s
   PASS  slack        36 of 36 items passed, 396 s
   PASS  clocks       13 of 13 items passed, 1813 s
   SIGNOFF PASS erquy_dpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup func SS +13.4 ps, TT +135.0 ps, FF +182.3 ps; shift SS +7,276.6 ps
   hold  func and shift FF +4.4 ps, TT +16.4 ps, SS +28.6 ps
   power 135.53 mW (TT, func), IR drop 2.58%, 915,560 vias, 868,078 um of wire, 0 router violations

Own checks (``make own-checks`` inside the run):

.. code-block:: text

   corner  core latest  core skew  fab latest  fab skew  port registers (core / fab)  gate spread
   SS      333.2 ps     52.6 ps    273.0 ps    40.7 ps   15.3 / 18.4 ps               9.3 ps
   TT      267.1 ps     50.5 ps    211.8 ps    34.6 ps   10.4 / 17.1 ps               9.3 ps
   FF      233.7 ps     50.8 ps    180.6 ps    31.9 ps   10.7 / 16.5 ps               9.9 ps
   TRUNK PASS at each corner

.. code-block:: text

   SLEWS FAIL typical func: 10 of 21544 clock-tree pins over 60.0 ps; worst 73.7 ps at clkbuf_4_15_0_clk_tx_west_s_e/A
   SLEWS FAIL typical shift: 11 of 21545 (the fab root mux's scan_clk input adds 61.2 ps)
   buffers 10 over (worst 73.7 ps); gates 0 (worst 55.0 ps), registers 0 (47.3 ps), SRAM pins 0 (21.4 ps),
   muxes 0 in func (26.8 ps)

The own check reads SS, TT and FF in both modes: at SS no pin is over 87.6 ps (worst 76.8 ps, the same buffer input),
and at FF 10 in func and 11 in shift are over 60 ps (worst 76.5 ps), the same pins as at TT. The other own checks
passed: power (idle 9.835 of 111.740 mW of standard cells, 8.8%), cells (95,352 cells with 7,133 taps, SLVT 6.49% of
cells and 11.84% of area, 14,652.6 um2, utilization 50.37%), xcheck (0 of 420 samples) and scan (17,925 flops on 8
chains, 22,899 bits shifted, 0 mismatches). Eight of the ten pins in func are level-4 buffer inputs of the transmit group
tx_west_s_e (62.6 to 73.7 ps), whose tree root drives 16 of them over its region: the tree builder ends that group's
H-tree at depth 2. The other two are the always-on south group's tree root input (clkbuf_0_clk_core_on_south/A,
72.9 ps) and one receive spine repeater's input (clock_spine_rx_112340/A, 62.4 ps). Release 1.1 had 93 over in func
and 94 in shift (worst 126.9 ps); the always-on groups' leaves and gates, the leaf splits and most spine loads left
the list, and the fab root mux's scan input fell from 107.9 to 61.2 ps without a repeater on its wire.

The ECO upsized 13 clock drivers whose loads read over 60 ps at SS on the first route (the largest, 83.9 ps, under
tx_west_s_e's root clkbuf_0_clk_tx_west_s_e) and moved one leaf; release 1.1's ECO had more to mend. It added 1,263
hold buffers (1,964 in release 1.1) to the 8,486 of the tree stage.

===========================================  ==========================  ==========================
Figure                                       make_signoff_855f394 (1.1)  this run
===========================================  ==========================  ==========================
sign-off verdict                             PASS, 28 passed             PASS, 28 passed
clock-tree pins over 60 ps at TT             93 (func), 94 (shift)       10 (func), 11 (shift)
worst clock-tree pin at TT                   126.9 ps                    73.7 ps
core insertion SS / TT / FF                  339.1 / 273.9 / 242.9 ps    333.2 / 267.1 / 233.7 ps
core skew SS / TT / FF                       68.9 / 58.7 / 58.2 ps       52.6 / 50.5 / 50.8 ps
latest at SS: tx, rx, reorder, merge, on     318.7, 312.9, 314.4,        317.6, 330.7, 321.8,
                                             329.8, 339.1 ps             318.9, 333.2 ps
skew at SS: tx, rx, reorder, merge, on       48.5, 36.2, 36.3, 51.8,     31.8, 38.5, 32.0, 30.5,
                                             64.1 ps                     52.6 ps
fab insertion and skew SS                    268.3 and 40.8 ps           273.0 and 40.7 ps
core port registers from the mean SS/TT/FF   20.3 / 12.2 / 12.9 ps       15.3 / 10.4 / 10.7 ps
fab port registers from the mean SS          18.3 ps                     18.4 ps
gate clock-pin arrivals, spread at SS        8.7 ps (29 gates)           9.3 ps (30 gates)
setup, func SS                               +32.5 ps                    +13.4 ps
hold, worst                                  +2.4 ps (shift FF)          +4.4 ps (func and shift FF)
hold buffers, tree stage and ECO             8,414 and 1,964             8,486 and 1,263
cells (taps included), SLVT share            96,012, 6.55%               95,352, 6.49%
idle against full load                       8.2% (9.145 of 111.422 mW)  8.8% (9.835 of 111.740 mW)
scan shift                                   22,899 bits, 0 mismatches   22,899 bits, 0 mismatches
cell area (sign-off)                         14,466.8 um2                14,444.6 um2
power, full load (sign-off, TT)              135.18 mW                   135.53 mW
static IR drop                               2.58%                       2.58%
global-route overflow                        0                           0
DRC markers (default draw), vias             0, 918,476                  0, 915,560
wire length                                  864,065 um                  868,078 um
===========================================  ==========================  ==========================

This run is better than release 1.1 on the clock-tree slews, the core's insertion, skew and port registers, the worst
hold slack, the ECO's hold buffers, the cell area and the vias. It is worse on the setup slack at SS (+13.4 against
+32.5 ps; the worst path runs from the reorder read-bank register to a bank's write data, runs/make_signoff_fd2acf9_paths.txt),
the full-load power (+0.35 mW), the idle share (8.8 against 8.2%, bound 20%), the wire length (+0.5%), the fab's
latest sink (+4.7 ps) and the gate clock pins' spread (9.3 against 8.7 ps, bound 20 ps). The hold buffers by class
were not read on this run's final database.

Files from this run: runs/make_signoff_fd2acf9_layout.png (``make picture``), runs/make_signoff_fd2acf9_paths.txt (``make path-excerpt``, the three worst setup and hold paths
of each mode and corner with their stages), and the global-route congestion summary below (flow/groute.tcl's log).

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1082292        341435           31.55%             0 /  0 /  0
   M3             1494895        455185           30.45%             0 /  0 /  0
   M4             1417893        358411           25.28%             0 /  0 /  0
   M5             1245977        117724            9.45%             0 /  0 /  0
   M6             1197633        216098           18.04%             0 /  0 /  0
   M7              930915          7694            0.83%             0 /  0 /  0
   Total          7369605       1496547           20.31%             0 /  0 /  0

Not done on this run: ``signoff run --release``, the views trial, the hand-off trunk report excerpt and the integration
notes, so release 1.1 (commit 855f394) stays the release.
