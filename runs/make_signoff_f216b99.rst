make signoff from a clean checkout, commits 59f0502 and f216b99
===============================================================

Run ``make_signoff_f216b99``: a clean clone of the repository in a folder of its own beside the project's, ``build``
linked to an empty folder, 8 threads for the flow and 12 for sign-off. ``make groute NUM_CORES=8`` started at 18:28
on commit a12d258 and was stopped at 19:02, once the global-route stage had finished with setup +0.09 ps at no
margin; ``make signoff NUM_CORES=8 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` then ran on commit 59f0502 (global
route repairs setup 40 ps above the flow's margin, ECO hold margin 10 ps), from the global-route stage on, since the
stages before it were up to date by content. Its first sign-off pass read setup -11.5 ps on 6 endpoints and was
stopped at 21:20; the clone was brought to commit f216b99 (the SLVT swap stage, run eco_swap) and ``make signoff``
with the same settings resumed at 21:22 from the swap stage. HOME was not emptied for this run.

Stages (8 threads)
------------------

.. code-block:: text

   synthesis 18:33  floorplan 18:33  grid 18:35  scan swap 18:35  placement 18:40  stitch 18:41  repair 18:42
   tree builder 18:43  pads, leaf splits, late leaves 18:48 (10 leaves split)  post-tree repair 18:55 (14,710 hold buffers)
   global route 19:13   overflow 57 gcells (M4 31, M5 9, M6 7, M7 5, M3 4, M2 1); repair to +28.6 ps at a 40 ps margin
   detailed route 20:05 0 violations; peak 38.3 GB
   ECO 20:09 / 21:01    before: setup +12.75 ps, hold -37.57 ps (flow SDC, extracted); slew 28 nets (39 buffers),
                        test-enable nets 18 (35 buffers), no setup repair needed, hold 1,389 buffers; new detailed
                        route 0 violations, peak 38.2 GB; after, extracted again: setup -11.51 ps, hold +4.85 ps
   swap 21:24           6 endpoints within 5 ps, 10 cells to SLVT: setup +12.48 ps, hold +4.85 ps
   final, GDS 21:25     1,106,154 vias, 2,743 of 2,743 ports labelled
   signoff run whole    21:29-21:55 (1,586 s, 12 cores); own checks to 22:19

Sign-off (signoff 1.6d, whole run, both modes, SS TT FF)
--------------------------------------------------------

.. code-block:: text

   SIGNOFF FAIL erquy_dpe (not signed off): 22 passed; failed: routing, drc, lvs, slack, record; open: clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS lock, size, placement, structure, grid, design, crossings (10 of 10), bench, equiv, coverage, parasitics,
        corners, power (131.56 mW), macros, gatesim, ir (VDD 2.64%, VSS 2.03%), mutants, rtl, exceptions,
        constrained, sdc, goals
   routing  every item passes (0 opens of 97,444 nets, 0 shorts, 0 rule violations, nothing above M7); fails only on
            its pending row, which the run made stale
   drc      every item passes (0 wires missing from the GDS, 0 cells differ, the deck's judged rules clean on 113 of
            561 windows; 81,147 markers in 17 rules that stock blocks break too); stale pending row
   lvs      every item passes (0 opens, 0 shorts, 2,743 ports labelled, wells tapped); stale pending row
   slack    every item passes; stale pending row. Setup func SS +12.5 ps (u_merge.check_read_q[1] to
            u_merge.strip_lane_q[13]), TT +134.4 ps, FF +183.6 ps; hold func SS +13.4 ps, func FF +4.9 ps, shift SS
            +1.8 ps (scan_in[1] to u_tx_segment.stage2_data_q[160]), shift FF +3.2 ps
   record   17 figures written to runs/signoff.csv (first record); stale pending row
   electrical 5 pins over 320 ps at SS, 4 at TT and FF: test enables of one gate's copies (_110988_/SE 346 ps)
   clocks   19 of 17,925 clock pins over 60 ps at TT (worst 105.9 ps, u_reorder.read_row_q[3]); port items pass

Figures of the run: synth_cells 69,880; cell area 14,275 um2; die 323.406 x 162.81 um, core 321.246 x 160.65 um;
utilization 54.0%; wire 956,667 um; 1,017,220 vias; power 131.56 mW; clock slew 105.9 ps.

Own checks
----------

.. code-block:: text

   trunk   FAIL (open, signoff/pending): SS core insertion 450.5 ps, skew 98.7 ps (on 93.4, merge 85.2, reorder 80.2,
           rx 34.3, tx 29.6); fab 336.2 ps, 67.4 ps; gate arrivals 0.7 ps apart; port registers core 18.3 ps, fab
           26.2 ps from the mean. TT core 356.5 / 91.8 ps, fab 262.2 / 65.4 ps, fab ports 26.3 ps. FF core
           308.8 / 91.0 ps, fab 222.4 / 65.1 ps, core ports 22.7 ps, fab ports 26.9 ps
   cells   101,225 cells (6,279 taps; 142,677 fill and decap left out); SLVT 4.74% of cells, 4.02% of area; cell area
           14,458.1 um2, macros 13,405.8 um2, 53.99% of the core
   power   idle 8.238 mW against 108.117 mW at full load: 7.6%
   x       0 of 420 samples with an unknown control after reset
   scan    8 chains (2,542 to 2,543 core, 1,335 fab), 17,925 flops, 0 unchained; 22,899 bits, 0 mismatches

Reading
-------

- The global route's 40 ps margin (it reached +28.6 ps) left the first detailed route at +12.75 ps where run
  make_signoff_4c9c026 had -18.6 ps, and the ECO's new route at -11.5 ps where that run had -37.7 ps; the swap stage
  then mended the rest without a wire changed.
- Writing the ECO's database before the extraction (run eco_patches) cleared routing, drc and lvs: the 9 lost M2
  wire ends and the minimum-area and corner-spacing markers are gone.
- The tree stage's leaf splits and late leaves took the core's latest register from 483.9 to 450.5 ps at SS and
  the core skew from 144.8 to 98.7 ps, the clock pins over 60 ps at TT from 159 to 19, and the fab's skew from 78.4
  to 67.4 ps; the fab port registers stay 1 to 2 ps over their 25 ps bound.
- The ECO's test-enable splits (18 nets) took the test-enable pins over 320 ps from 16 to 5; the 5 left share one
  110 um scan_en net that crossed the limit only on the ECO's new route (see signoff/pending).
