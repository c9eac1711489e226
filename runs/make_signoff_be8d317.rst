make signoff from a clean checkout at commit be8d317
====================================================

A fresh clone of commit be8d317 with an empty build folder, ``make signoff NUM_CORES=8 SIGNOFF_CORES=8``, started
at 07:28. It ran synthesis, floorplan, grid, scan swap, placement, scan stitching and repair, the clock tree with
gate groups by count and span (as run cts_split), post-tree repair, global route, detailed route and the new ECO
stage, and stopped in the final stage: the project's own constraint check (check_setup, flow/checks.tcl) found 9
unclocked registers and 40 unconstrained endpoints, so no final database, GDS or views were written and the
sign-off command did not run.

Stage times (end of each stage): placement 07:37, repair 07:38, tree 07:48, global route 07:55, detailed route
08:43 (43.5 minutes on 8 threads, peak 36.5 GB, 0 violations after 7 passes, 0 antenna violations), ECO 09:44
(51 minutes of detailed route, peak 38.2 GB, 0 violations, 0 antenna violations).

Figures from the stage logs:

.. code-block:: text

   repair (placement):   79,727 cells, 12,040 um2, 49.3% utilization, 2.4% SLVT; core +19.7 ps, fab +71.4 ps
   tree:                 1,677 gate copies; 16,287 hold buffers after the tree, hold -22.3 ps left
                         (flow SDC, slow and fast corners, placement parasitics)
   global route:         37 gcells over (3 H, 6 V at most), left to the detailed router; setup +0.77 ps
   ECO before repair:    setup -25.27 ps (29 endpoints), hold -29.64 ps (694 endpoints), extracted parasitics
   ECO after route:      setup +1.10 ps, hold -0.52 ps (extracted again from the new routes)

Cause of the stop: the tree builder left the clock pins of two fine-grained gates of the reorder branch open
(_111424_ and _111428__copy3, each at the same place as another gate on the same net before the tree), so their 9
registers had no clock from the tree stage on. The tree stage's trunk measures had shown it as 2,117 reorder sinks
against 2,126 in cts_span, which was not followed up then. The tree stage now joins any sink that the tree builder
leaves open to the leaf net of its nearest neighbour from the same net, and stops if any register, gate or macro
clock pin is open after the tree; on the same placed database it joined exactly these two pins, each 0.0 um from
a neighbour.
