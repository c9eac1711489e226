Clock tree with direct-driving fine-grained gates and padding
=============================================================

flow/cts.tcl at commit 3671c73 on the placed database of the frozen RTL (commit 8f33cb5): a BUFx16f SLVT trunk
buffer drives the hub net; the 504 fine-grained gates with up to 48 registers are sized (ICGx2, x4, x5) to drive
them directly, and larger ones are copied by recursive bisection into groups of 40 (319 copies); the tree builder
grows each branch from its hub gate (and fab from its root mux), and a BUFx16f beside each gate drives the wire to
the branch's root. flow/cts_pad.tcl then puts buffers ahead of each branch's register tree until its mean meets the
gated registers' mean, and between hub gates and branches until the branch means agree within 15 ps.

Trunk report at SS (placement parasitics, clock wires estimated on M5), functional mode:

.. code-block:: text

   gate arrival spread 0.5 ps (limit 20.0): ok
   branch merge     2555 sinks, arrival mean 407.6, from 355.1 to 534.9 ps
   branch on        4476 sinks, arrival mean 406.9, from 332.4 to 464.8 ps
   branch reorder   2126 sinks, arrival mean 418.1, from 350.7 to 554.0 ps
   branch rx        2547 sinks, arrival mean 416.7, from 396.9 to 480.1 ps
   branch tx        3588 sinks, arrival mean 415.8, from 399.9 to 502.1 ps
   branch fab       2678 sinks, arrival mean 284.2, from 222.0 to 438.0 ps

Sinks by their driver (ps):

.. code-block:: text

   merge icg           n= 2367 min 355 p10 375 p50 394 p90 444 max 535
   merge other:wire    n=   87 min 439 p10 440 p50 518 p90 529 max 529
   reorder icg         n= 1442 min 351 p10 376 p50 395 p90 508 max 554
   reorder other:wire  n=  501 min 383 p10 391 p50 463 p90 474 max 481
   fab icg             n= 2395 min 222 p10 260 p50 286 p90 304 max 438

The branch means now agree, and the gates' arrivals are within 0.5 ps, but the insertion (554 ps core, 438 ps fab)
and the skew inside each branch (80 to 200 ps) miss the limits of 350 and 80 ps. The spread comes from the tree
builder's separate tree to the fine-grained gates, whose depth varies with the gate's place, and from the buffers
that the tree builder's wire repair puts on the longer gate nets ("wire", up to 120 ps). Hold repair after this tree
inserted 2,822 buffers and stopped at -134.9 ps on scan inputs (run route_first).
