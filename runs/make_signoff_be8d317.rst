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

Continued by hand on the same build
-----------------------------------

To learn the sign-off figures of this tree before the next full run, the routed and ECO-repaired database of this
run was patched by hand, outside make: the two open gate clock pins were joined to the leaf nets of the gates at
their place (clknet_leaf_81_clk_reorder and clknet_leaf_84_clk_reorder, as the tree stage now does), the block was
routed globally and then detailed-routed again in full (48 minutes, 0 violations after 7 passes, 0 antenna
violations), and the final stage and the GDS ran through make (final check passed; GDS 1,062,121 vias, 2,743 of
2,743 ports labelled). The 21 SRAM leaf-buffer nets were then renamed (clock_macro_leaf_net_N), since Yosys refused
a netlist in which they shared their buffers' names; the tree stage now names them so. A first trial that routed
only the two changed nets, with guides for them alone and every other wire kept, reached over a million violations
and 40 GB and was stopped.

``signoff run --only timing`` and ``--only logic,power,ir`` on that database (not the whole run):

.. code-block:: text

   PASS  parasitics  3 of 3;  PASS corners 11 of 11;  PASS size 2 of 2;  PASS structure 7 of 7;  PASS crossings 10 of 10
   equiv        every item passes (the check fails only on its stale pending row)
   power        every item passes (128.46 mW at the workload, macros 91.04 mW; fails only on its stale pending row)
   OPEN slack   setup passes in both modes at SS and FF (worst func SS +259.3 ps, func FF +629.7 ps);
                hold/func/SS -17.6 ps, scan_in[7] to u_axi_wr.request_addr[3] SI, 1 of 39,437 endpoints
                hold/func/FF -8.9 ps, same path, 4 endpoints
                hold/shift/FF -7.2 ps, u_reorder.slot_index_q[11][4] to u_reorder.slot_index_q[4][2] SI, 3 endpoints
                output_hold/shift/FF -8.8 ps, csr_hrdata[6], 44 of 1,360 endpoints
   OPEN electrical  slew over 320 ps on 42 data pins at SS (worst _063638_/A1 337 ps), 46 at FF (351 ps);
                port_buffers: scan_clk meets logic with no buffer
   OPEN rtl     80 of 2,294 macro inputs, 59 of 1,422 outputs and 6,021 of 18,047 register next states differ
                from the RTL over random runs; 496 RTL registers have no partner
   OPEN ir      drop 5.60% VDD, 5.45% VSS (39.2 mV) at u_rx_fifo.g_bank[3] (318.3, 25.0)

The rtl misses were first put down to the mis-clocked register files of route_first; they stand unchanged with the
clocking corrected and with equiv passing, so that cause was wrong.

Trunk report (make trunk-report) at SS on that database:

.. code-block:: text

   gate arrival spread 1.1 ps (limit 20.0): ok
   branch merge     2555 sinks, insertion 313.4 to 434.4 ps, mean 363.6, skew 121.1 ps (limit 80.0): MISSED
   branch on        4476 sinks, insertion 327.8 to 412.0 ps, mean 373.4, skew 84.2 ps (limit 80.0): MISSED
   branch reorder   2126 sinks, insertion 335.7 to 387.1 ps, mean 364.5, skew 51.4 ps (limit 80.0): ok
   branch rx        2547 sinks, insertion 338.3 to 380.6 ps, mean 365.5, skew 42.3 ps (limit 80.0): ok
   branch tx        3588 sinks, insertion 331.8 to 380.8 ps, mean 351.5, skew 49.0 ps (limit 80.0): ok
   branch fab       2678 sinks, insertion 224.4 to 319.3 ps, mean 260.0, skew 94.9 ps (limit 80.0): MISSED
   domain core  837 port registers, farthest 48.0 ps from the mean (limit 25.0): MISSED
   domain fab   1713 port registers, farthest 44.9 ps from the mean (limit 25.0): MISSED

At TT the core's largest insertion is 339.7 ps, within 350. The picture of the routed layout is
runs/make_signoff_be8d317_routed.png. The layout, DRC, LVS, gatesim, clocks and function groups were not run on
this database.
