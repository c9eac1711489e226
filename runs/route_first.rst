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
