Early clock leaves padded in the ECO
====================================

Question: run cts_far_leaves found that the routed core skew grows at its early end, where the ECO sizes far leaves
after the tree stage has padded them. Can the ECO pad early leaves again on the routed extraction, as the tree stage
does on its estimate, and what does that give for skew, insertion and hold?

Change: flow/eco.tcl of commit 026a4ba plus ``runs/eco_leaf_pads.diff``: after the clock-leaf sizing and moves, a
leaf driver (a tree buffer or fine-grained gate that drives register or SRAM clock pins) whose earliest sink lies more
than 75 ps below its domain's latest sink gets a BUFx4 pad ahead of its clock input at its own place, in up to three
rounds, with scan_mode held at 0 while the arrivals are read so that they are functional ones. Run on the detailed
route of run make_signoff_026a4ba (flow/eco.tcl at 8 threads, flow/eco_route.tcl at 12 threads) in a folder of its
own; no swap stage, final database or sign-off followed. Trunk figures from flow/trunk_report.tcl and clock-pin slews
from flow/clock_slews.tcl on the ECO's routed database and extraction.

Result:

.. code-block:: text

   early leaves round 0, core: latest 397.3 ps, floor 322.3 ps
   early leaves round 0, fab: latest 290.3 ps, floor 215.3 ps
   early leaves round 0: 264 pads
   early leaves round 1: 114 pads
   early leaves round 2: 7 pads
   early leaf pads: 385

                                          make_signoff_026a4ba        this trial
   hold buffers added by the ECO          1,206                       964
   setup after the new route, SS          +16.51 ps                   +31.71 ps
   hold after the new route, FF           -0.18 ps                    -2.82 ps   (before the swap stage)
   register and SRAM clock pins, TT       0 over 60 ps                0 over 50 ps
   core insertion SS / TT / FF            398.7 / 328.6 / 292.7 ps    398.3 / 328.1 / 292.3 ps
   core skew SS / TT / FF                 109.0 / 99.0 / 93.5 ps      85.4 / 77.1 / 79.1 ps
   core earliest sink at SS               289.7 ps                    312.8 ps
   branches over 80 ps at SS              on 94.5, merge 86.7         none (on 77.1, merge 60.2)
   fab insertion and skew at SS           287.2 and 74.4 ps           286.7 and 72.6 ps
   core port registers from the mean      28.6 / 32.1 / 35.6 ps       24.3 / 28.8 / 33.1 ps
   fab port registers from the mean, SS   23.3 ps                     22.9 ps

The first column's trunk figures are from the final database of run make_signoff_026a4ba (after its swap stage),
the second's from the ECO's own database; the swap stage changes no clock cell.

Reading: the pads take the core's early end from 289.7 to 312.8 ps at SS, and core skew meets 80 ps at TT and FF
and misses it at SS by 5.4 ps; every branch meets 80 ps. The latest core sink and so the insertion do not move: the
always-on synchronizer at 398.3 ps is set above the leaves. The tx_axis port registers come within 24.3 ps of the
mean at SS. The hold miss of -2.82 ps after the new route is of the size that the swap stage mended in run
make_signoff_026a4ba (-0.18 to +2.19 ps); this trial did not run it. 

Not taken in release 1.0, whose sign-off ran before this trial. Taking it needs the whole sign-off again; the next
full run is the place for it, with a floor that follows the skew bound at SS.

Taken into flow/eco.tcl at commit b353bfe, with the floor at 75 ps below the domain's latest sink (5 ps inside the
skew limit of 80 ps at SS) and the pads after the clock-driver mend; run make_signoff_b353bfe is its first whole run.
