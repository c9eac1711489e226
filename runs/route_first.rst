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
