make signoff from a clean checkout of 4c9c026
=============================================

Run ``make_signoff_4c9c026``: a clean clone of commit 4c9c026 in a folder of its own, ``build`` linked to an empty
folder, HOME set to an empty folder, ``make signoff NUM_CORES=8 SIGNOFF_CORES=8``, started 13:03. It built every
stage from the committed files and stopped at the GDS stage's own check (flow/gds.py), which counted only the first
via of each stack ("( x y ) VIA23 VIA12") and so found 48,465 VIA12 fewer in the DEF than in the GDS. The check was
corrected (commit 02fc7ca, seen to fail on a DEF with one stacked via removed), that commit was cherry-picked onto
the clean checkout, and ``make signoff NUM_CORES=8 SIGNOFF_CORES=12`` was started again at 15:58 in the same folder:
every stage before the GDS was up to date by content and did not run again, the GDS stage ran with the corrected
check, then the whole ``signoff run`` and the own checks.

The clean folder lies outside the project's folder, so ``signoff`` found no lock to compare: lock is N/A in this run
(it passes in the function checks that CI runs).

Stages (8 threads)
------------------

.. code-block:: text

   synthesis to floorplan    13:03-13:06    grid 13:07    scan swap 13:07    placement 13:13    stitch, repair 13:15
   tree builder 13:15        pads, leaf pads 13:20 (1136 leaf pads)   post-tree repair 13:29 (15,498 hold buffers)
   global route 13:38        overflow 63 gcells (M4 29, M6 16, M5 11, M3 7); M7 carries 1.0% of the demand
   detailed route 14:40      0 violations; peak 37.7 GB
   ECO 15:45                 before: setup -18.6 ps, hold -35.7 ps (flow SDC, extracted); slew 28 nets (37 buffers),
                             setup to +1.2 ps, hold to +5.0 ps (628 buffers); new detailed route 0 violations, peak
                             40.1 GB; after, extracted again: setup -37.7 ps, hold -2.9 ps
   final 15:46, GDS 15:58    243,631 instances, 1,094,588 vias, 2,743 of 2,743 ports labelled
   signoff run whole         15:58-16:31 (1,851 s, 12 cores)

Sign-off (signoff 1.6d, whole run, both modes, SS TT FF)
--------------------------------------------------------

.. code-block:: text

   SIGNOFF FAIL erquy_dpe (not signed off): 16 passed; failed: gatesim, rtl, crossings, routing, ir, drc, lvs, goals;
   open: slack, clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   PASS size, placement, structure, grid, design, bench, equiv, coverage, macros, power (131.95 mW), parasitics,
        corners, mutants (survivors dpe_axi_rd.sv:212 and dpe_rx_check.sv:460, as listed), exceptions,
        constrained, sdc
   gatesim  24 of 25: every item passes; fails only on its stale pending row
   rtl      7 of 8: every item passes (177 of 57,997 points on random cycles); fails only on its stale pending row
   ir       2 of 3: VDD 2.64% (18.5 mV at u_rx_fifo.g_bank[2]), VSS 2.03%, against 3%; stale pending row
   goals    2 of 3: tx 141, rx 139 cycles per 4 KiB against 160; stale pending row
   crossings 8 of 10: 5 crossings unlisted and one entry matching nothing, since synthesis now keeps other names
            for merged registers (Gray top bits, a fab-side reset synchronizer); the configuration was corrected
            after the run (commit 5f1dc10) and --only crossings on this database then passed 10 of 10
   slack    setup func SS -37.7 ps (u_reorder.head_psn[0] to the enable of merge gate _110921_, 41 endpoints);
            hold func FF and shift FF -2.9 ps (2 scan inputs); setup TT +106.2 ps, FF +173.4 ps
   electrical 16 pins over 320 ps at SS, all test enables of clock gates (worst _110988_/SE 378 ps)
   clocks   159 of 17,925 clock pins over 60 ps at TT (worst 204 ps, u_rx_fifo.u_sync_read_gray.sync_stage1[0]);
            port registers within the check's bound at every corner
   routing  4 of 20: no open and nothing outside the die; the rule deck finds minimum-area markers on M2 (28,037),
            M3 (2,419), M4 (1,623), M5 (1,124), M6 (40) and corner-spacing markers on M2 (651), M3 (6,888),
            M4 (2,225), M5 (344), M6 (10), M7 (1), with a few end-of-line and spacing ones
   drc      2 of 8: 9 M2 wire ends missing from the GDS; in 113 of 561 sampled windows V1.M2.EN.2 28,773,
            M3.S.6 2,216, M2.S.6 234, V1.S.3 8, M4.S.2 4
   lvs      6 of 7: the same 9 M2 wire ends
   record   no runs/signoff.csv

Figures of the run: synth_cells 69,880; cell area 14,277 um2; die 52,654 um2, core 51,608 um2; wire 959,797 um;
1,005,654 vias; power 131.95 mW; setup -37.7 ps, hold -2.9 ps.

Reading
-------

- The supply straps at 10.8 um (run ir_straps) took the static drop from 5.60% to 2.64%; the synthesis naming (run
  rtl_names) turned rtl from 6,021 differing next states to a pass; the flow's merged-mode constraints and the ECO
  took hold from -17.6 ps to -2.9 ps; the scan_clk port buffer cleared electrical's port item.
- The ECO met setup on the extracted route, and its new detailed route then cost 39 ps on long nets (the worst path
  runs through buffers placed by the first repair with 68 to 103 ps stages after rerouting). The ECO now repairs
  setup with a 40 ps margin (commit e324adb), not yet run.
- Slew: the copies of a fine-grained gate share the gate's test-enable net, which then spans up to 110 um behind one
  BUFx6f; repair_design does not touch it. The ECO now splits such nets (5 nets, 35 buffers in a trial on this
  run's route database, repair section only), not yet routed.
- The routing and drc markers are new: the first full pass (route_first) passed routing 5 of 5 and drc, and so does
  this run's own first detailed route (``signoff run --only routing`` on its route.odb: 5 of 5, 865 s). Written out
  as DEF, that database holds 157,669 minimum-area patches (RECT) and the ECO's holds none: the ECO's detailed route,
  then had its wires rewritten by the extraction before the database was written (run eco_patches: extraction alone
  drops all 157,669 patches from the route database). The ECO now writes its database before it extracts.
- The 9 missing M2 ends: each wire ends on a point 3 nm past the one before with no extension ("( 57000 * )
  ( 56997 * 0 )"); OpenDB keeps the previous point's half-width extension, KLayout's DEF reader joins the two without
  it. Such ends come from the extraction's rewrite of the wires. Reading with joined paths gave the same 9 in lvs and
  the same drc markers (a GDS streamed with KLayout's joined_paths option, checked with --only lvs and --only drc).

Trunk report (own check, routed database with its extracted parasitics)
------------------------------------------------------------------------

.. code-block:: text

   corner  core insertion  core skew  worst branch skew   fab insertion  fab skew  port registers (core, fab)
   SS      483.9 ps        144.8 ps   on 124.5 ps         349.1 ps       78.4 ps   15.8, 25.7 ps
   TT      381.7 ps        115.7 ps   on 108.8 ps         267.5 ps       68.8 ps   20.3, 23.1 ps
   FF      327.3 ps        107.4 ps   on  99.9 ps         227.7 ps       69.0 ps   26.2, 23.9 ps
   gate clock-pin arrivals 0.7 ps apart at SS (limit 20)

Own checks: trunk OPEN (listed in signoff/pending; figures above); power PASS (standard cells idle 8.32 mW against
108.64 mW at full load, 7.7%, limit 20%); cells PASS (101,270 cells with 6,279 taps, fill and decap left out; SLVT
4.47% of cells and 3.78% of area; cells 14,460.1 um2, macros 13,405.8 um2, 54.0% of the 51,608 um2 core); xcheck PASS
(0 unknown controls in 420 samples); scan PASS (8 chains, 17,925 flops, 22,899 bits shifted through the final netlist,
0 mismatches). make signoff ended with status 1, as the sign-off verdict was FAIL.

Pictures: runs/make_signoff_4c9c026_routed.png (the GDS in KLayout; the M8 and M9 mesh covers most of it) and
runs/make_signoff_4c9c026_placed.png (cells, macros and fill of the final database).
