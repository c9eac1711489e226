Clock tree with fine-grained gate groups cut by count and span
==============================================================

flow/cts.tcl and flow/cts_pad.tcl at commit be8d317, on the placed and repaired database of the frozen RTL
(commit 8f33cb5, repair stage of commit 071ed54). Against cts_span, a fine-grained gate's registers are now cut at
their median across the wider side of their box until every group has at most 16 registers and a span (half the
perimeter of its box) of at most 25 um, and the gate itself moves to the centre of the group that it keeps. In
cts_span the number of groups was fixed first and the cut followed the count alone, which left groups that
straddled two clusters of registers up to 180 um apart, and the gates that kept their first group stood where the
placer had put them, up to 148 um from it. Those registers ended 100 to 160 ps after their branch's mean with clock
slews of 150 to 290 ps.

Gate copies rose from 1,101 to 1,677, with 134 gates moved.

Trunk measures at SS, functional mode, placement parasitics with clock wires on M5 (from the stage log):

.. code-block:: text

   branch merge     2555 sinks, arrival mean 377.7, from 327.0 to 455.5 ps
   branch on        4476 sinks, arrival mean 392.4, from 339.6 to 426.5 ps
   branch reorder   2117 sinks, arrival mean 378.9, from 347.8 to 400.6 ps
   branch rx        2547 sinks, arrival mean 380.5, from 350.2 to 398.5 ps
   branch tx        3588 sinks, arrival mean 381.5, from 364.4 to 410.2 ps
   branch fab       2678 sinks, arrival mean 261.5, from 233.9 to 307.9 ps

Against cts_span (536.1 ps largest, 216.6 ps in merge), the core's largest insertion is 455.5 ps and its skew
128.5 ps; reorder, rx and tx are within 46 to 53 ps each. The fab domain stays within both limits (307.9 ps, 74.0 ps).

Clock path of the latest merge register (u_merge.prefetch_addr_q[15]), read stage by stage: root mux and trunk
buffer 56 ps, hub gate 82 ps, branch driver 113 ps, the 129 um wire to the tree's root 171 ps (slew 105 ps), four
tree levels to 272 ps, two wire-repair buffers over 90 and 63 um to 354 ps, its gate copy 396 ps, the register
455.5 ps. The earliest merge register has the same path to 272 ps and its gate copy at 299 ps. What remains is the
tree builder's own imbalance below the spine, and the depth of the whole path: even the branch means of about 380 ps
lie above the 350 ps limit, because the hub, the branch drivers and the spine take 150 to 200 ps before the tree
builder's first level.

The register tree padding (flow/cts_pad.tcl) added up to eight BUFx12f to each branch's register tree to bring it
to the gated registers' mean, about 14 ps each.
