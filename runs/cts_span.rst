Clock tree with gate copies by span and leaf buffers for the SRAMs
==================================================================

flow/cts.tcl and flow/cts_pad.tcl at commit 2a1a480 plus the leaf buffers for ungated SRAM clock pins, on the
placed database of the frozen RTL (commit 8f33cb5). Against cts_direct_gates, a fine-grained gate is now copied
when its registers span more than 25 um or number more than 16 (1,101 copies, 1,286 gates sized to ICGx2, x4 or
x5); a gated SRAM clock pin gets its own copy of its gate beside the pin, and an ungated one its own leaf buffer fed
like the nearest leaf buffer of its branch (21 pins, 23 to 76 um from the nearest leaf driver before).

Trunk report at SS, functional mode, placement parasitics with clock wires on M5:

.. code-block:: text

   gate arrival spread 0.5 ps (limit 20.0): ok
   branch merge     2555 sinks, insertion 319.6 to 536.1 ps, mean 401.6, skew 216.6 ps (limit 80.0): MISSED
   branch on        4476 sinks, insertion 357.0 to 452.3 ps, mean 402.0, skew 95.3 ps (limit 80.0): MISSED
   branch reorder   2126 sinks, insertion 338.4 to 509.9 ps, mean 396.2, skew 171.5 ps (limit 80.0): MISSED
   branch rx        2547 sinks, insertion 386.6 to 454.1 ps, mean 407.0, skew 67.5 ps (limit 80.0): ok
   branch tx        3588 sinks, insertion 367.0 to 472.0 ps, mean 399.7, skew 105.1 ps (limit 80.0): MISSED
   branch fab       2678 sinks, insertion 240.5 to 311.9 ps, mean 264.9, skew 71.4 ps (limit 80.0): ok
   domain fab    2678 sinks, insertion at most 311.9 ps (limit 350.0): ok
   domain fab   skew 71.4 ps (limit 80.0): ok

Against cts_direct_gates the SRAM clocks moved from up to 620 ps to 387 to 449 ps (core) and 284 to 312 ps (fab),
and the fab domain meets both limits at this stage. The core domain does not: its mean is about 400 ps, of which
82 ps reach the hub gates, 20 ps the branch drivers and about 50 ps the wire from there to each branch's root, so
insertion misses 350 ps even at the mean; and a few gate copies in merge, reorder and tx end 100 ps or more after
their branch's mean, behind the tree builder's wire-repair buffers on the longest branches of the gates' tree.

The routed run of this session (route_first) was already on its way with the tree of cts_direct_gates; this tree
goes into the next full run.
