Leaf pads on the tree of cts_split, and what the hold misses after the tree are
===============================================================================

Trials on the tree of run cts_split (flow/cts.tcl at commit be8d317, same placed database), judged at the tree
stage with placement parasitics and clock wires on M5, SS, functional mode. Not routed.

Tree builder settings. With -balance_levels the arrivals came out identical to cts_split to the tenth of a ps; with
-sink_clustering_size 10 -sink_clustering_max_diameter 30 the always-on branch spread from 340-427 ps to 309-460 ps.
Neither went further.

Leaf pads (flow/cts_pad.tcl, LEAF PADS): every leaf driver whose sinks arrive more than 12 ps before their domain's
mean gets a BUFx4 SLVT ahead of its clock input, one a round, four rounds: 561, 270, 150 and 125 pads (1,106).

.. code-block:: text

   branch merge     2555 sinks, arrival mean 391.9, from 369.6 to 455.5 ps
   branch on        4476 sinks, arrival mean 397.7, from 374.4 to 426.5 ps
   branch reorder   2117 sinks, arrival mean 388.4, from 376.6 to 400.6 ps
   branch rx        2547 sinks, arrival mean 386.7, from 374.6 to 401.1 ps
   branch tx        3588 sinks, arrival mean 385.8, from 373.9 to 410.2 ps
   branch fab       2678 sinks, arrival mean 270.4, from 254.8 to 307.3 ps

Core skew falls from 128.5 to 85.9 ps and fab skew from 74.0 to 52.5 ps; the largest insertion is unchanged
(455.5 ps core, 307.3 ps fab), since pads only delay early drivers.

Hold before repair, flow SDC (all three clocks, scan_en free), slow and fast corners: 6,106 endpoints miss on the
tree of cts_split and 6,630 with the leaf pads, so the pads do not cut the post-tree hold repair (16,287 hold
buffers in the flow's own run of cts_split's tree at commit be8d317). By endpoint: flop D pins on core_clk 1,511,
scan inputs on scan_clk 1,244 and on core_clk 1,152, D pins on scan_clk 1,103, fab_clk 429. Slacks: 18 below
-90 ps, 1,503 from -90 to -50 ps, the rest above. The worst are the rx_axis_tdata port registers: the input delay
counts from the mean-arrival reference register (323 ps, early, with the 5% derate), while u_port_rx.pin_word_q
sits at 412 ps (late), behind the always-on branch's two register-tree pads and a wire-repair buffer, so an input
with a 20 ps path misses hold by 81 ps. The port registers' distance from their domain's mean is the cause there,
not the spread of the rest.
