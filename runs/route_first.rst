First global route: the ring's edge pins
========================================

Global route of the first clock-tree database of the frozen RTL (commit 8f33cb5, tree of run cts_direct_gates),
signals on M2 to M7, every layer keeping a quarter of its tracks:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              985654        385066           39.07%             0 /  0 /  0
   M3             1351521        464910           34.40%             0 /  2 / 10
   M4             1043817        366342           35.10%             3 /  0 / 52
   M5             1140834        169617           14.87%             0 /  2 / 16
   M6              857564        192376           22.43%             3 /  0 / 156
   M7              915234         21585            2.36%             0 /  2 / 15
   Total          6294624       1599896           25.42%             6 /  6 / 249

All 178 reported gcells lie within 3 um of the west or east edge in the south 40 um, beside the ring pins, whose
nets fill them:

.. code-block:: text

   violation type: Horizontal congestion
     srcs: net:ring_out_data[450] net:ring_out_data[451] net:ring_out_data[441] ...
     comment: capacity:6 usage:8 overflow:2
     bbox = (320.9100, 30.7800) - (321.4800, 31.3500) on Layer -

A region adjustment of 0 on M2, M4 and M6 in 8 um strips along both edges made it worse (752 gcells over; the
router's resource count for those layers jumped sevenfold, so the command did not do what its name says here).
Keeping only 5% of M4 and M6 in reserve over the whole block, where they were used to 35% and 22%, left 9:

.. code-block:: text

   M5             1140834        136667           11.98%             0 /  1 /  1
   M6             1108914        215859           19.47%             1 /  0 /  8
   Total          6786256       1517833           22.37%             1 /  1 /  9

The remaining 9 gcells go to the detailed router (global_route -allow_congestion), whose rule report shows whether
they closed.

Repair with global-route parasitics
-----------------------------------

Slew and setup repair after global route took a few minutes (setup 0.82 ps worst at SS afterwards). Hold repair
there found 4,281 endpoints (worst -105.3 ps at FF, most of them scan inputs fed from a neighbour on another
fine-grained gate) and ran single-threaded for over 20 minutes without finishing its first pass, so it was taken out
of the stage; hold stays as the post-tree repair left it. After repair_antennas, which has no diode cell to insert in
this kit, the global routes were gone (EST-0005) and the stage stopped before writing its database; the guides and
the database are now written ahead of the antenna check, which found 0 violations.

Detailed route
--------------

With 12 threads and a peak of 38 GB, the first pass left 26,547 violations after 15 minutes; the next passes took
them to 2,970, 1,883 and 148, and then stalled at 72 to 74, all of them Rect Only on M4 and M5 and all on spine clock
nets (for example clknet_1_1_0_clk_core_on at 196.56, 121.94 um), whose rule doubled their width on every clock
layer. Those two layers allow only rectangles, so the wide wires' joins cannot meet the rule. The run was stopped at
the 17th pass; the rule now applies on M6 and M7 only, and the routing stage sets it back to the layer's own width
on other layers of a database built before that change.

Detailed route with the spine rule on M6 and M7
-----------------------------------------------

Started again from the same global routes with the rule on M4 and M5 set back to the layers' own width (12 threads,
peak 37 GB, 35 minutes): violations after each pass 24,104, 2,386, 1,449, 21, 2, 2 and 0. Antenna check: 0 net and
0 pin violations. Total wire 872,847 um, 915,580 vias, nothing on M8 or M9 but the grid.

Final stage and GDS: 151,566 filler and decap cells; the GDS check found 246,243 instances of 156 cells, equal to the
DEF's components, 1,002,312 vias of 21 kinds, 2,743 of 2,743 ports labelled; the 13 SRAM and register-file cells are
empty, since the kit has no layout for them. Standard cells 94,664 (taps included, fill excluded), 13,293.1 um2,
SLVT 2.63% of cells, utilization 51.72% of the 321.35 x 160.65 um core (make check-cells, CELLS PASS).

Own checks on the routed database
---------------------------------

Scan shift simulation on the final netlist (make check-scan): 8 chains traced, 22,939 bits compared, 0 mismatches,
SCAN PASS in 162 s.

Trunk report at SS with the extracted parasitics (SPEF from the kit's RC rules):

.. code-block:: text

   gate arrival spread 0.9 ps (limit 20.0): ok
   branch merge     2555 sinks, insertion 335.1 to 506.3 ps, mean 377.9, skew 171.2 ps (limit 80.0): MISSED
   branch on        4476 sinks, insertion 315.9 to 453.0 ps, mean 388.7, skew 137.1 ps (limit 80.0): MISSED
   branch reorder   2126 sinks, insertion 338.1 to 523.3 ps, mean 405.8, skew 185.2 ps (limit 80.0): MISSED
   branch rx        2547 sinks, insertion 379.4 to 468.2 ps, mean 399.1, skew 88.8 ps (limit 80.0): MISSED
   branch tx        3588 sinks, insertion 367.5 to 466.0 ps, mean 385.0, skew 98.4 ps (limit 80.0): MISSED
   branch fab       2678 sinks, insertion 212.0 to 447.8 ps, mean 280.8, skew 235.9 ps (limit 80.0): MISSED
   domain core  15292 sinks, insertion at most 523.3 ps (limit 350.0): MISSED
   domain core  skew 207.4 ps (limit 80.0): MISSED
   domain fab    2678 sinks, insertion at most 447.8 ps (limit 350.0): MISSED
   domain fab   skew 235.9 ps (limit 80.0): MISSED
   domain core  837 port registers, farthest 44.9 ps from the mean (limit 25.0): MISSED
   domain fab   1713 port registers, farthest 119.0 ps from the mean (limit 25.0): MISSED

Idle power on this database at TT with its SPEF (make check-power): 5.017 mW idle against 96.915 mW at full load,
5.2%, POWER PASS. The full-load window is the RTL bench's, mapped onto this netlist by register name. The TT and FF
trunk reports had not finished when the session's records were written.

Sign-off groups on the routed database
--------------------------------------

The whole command was run group by group, each with its own output folder, side by side
(``signoff run signoff/erquy_dpe.toml --only GROUP -j 3 --out build/signoff/g_GROUP``), on build/flow/6_final.odb and
6_final.gds. What had finished when the records were written:

.. code-block:: text

   PASS  size         2 of 2 items passed
   FAIL  structure    6 of 7: 44 unread inputs not listed: csr_haddr[0], csr_haddr[1], csr_htrans[0], csr_hwdata[10] ...
   FAIL  crossings    1 of 2: 8272 crossings with no [[crossing]] entry: core_rst_n to u_sync_core_rst.sync_stage1 ...
   FAIL  equiv        5 of 6: 18 of 2294 macro inputs differ from the synthesised netlist: u_tx_fifo.g_bank[2].u_regfile.u_macro/wclk ...
   FAIL  rtl          3 of 6: 59 of 1422 outputs, 6015 of 18046 registers' next states and 110 of 2294 macro inputs differ
   PASS  placement, grid, macros (15 of 15), routing (5 of 5), parasitics, corners (11 of 11), drc (3 of 3), lvs (7 of 7)
   N/A   antenna      the kit has no antenna rules
   ERROR power, ir    the workload fails on the final netlist: tx_axis beat 0 of tag 3: data 0000... expected f41fcb28...
   FAIL  slack        29 of 36: setup -82.0 ps func SS (u_merge.retire_row_allow to a reorder bank's wd_in[97]);
                      hold -128.9 ps func SS, -105.6 ps FF (m_axi_rdata[2] to u_axi_rd.txf_push_data[2]); 2,273 endpoints at FF
   FAIL  electrical   1 of 13: 261 pins over the 320 ps slew at SS, worst u_reorder.retire_row_data[209]/CLK 430 ps; one gate copy 102 fF over 92

The equiv, rtl, power and ir failures have one cause, found here: the SRAM clock pins were hung, after the tree, on
the nearest leaf net of their branch, and for a pin behind a fine-grained gate that leaf could belong to another
gate, so the register files of the transmit FIFO were written under another gate's enable and the transmit data came
out as zeros. The tree stage at commit b7e467b gives each gated SRAM clock pin its own copy of its own gate and each
ungated one a leaf buffer of its branch's register tree, so that the clock function is unchanged; that tree has been
built (run cts_span) but not yet routed. The clock slew misses are the direct-driving gate copies of this older tree,
whose registers spread wider than one gate can drive; run cts_span copies those gates by span.
