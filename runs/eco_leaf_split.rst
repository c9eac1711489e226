Clock leaves moved or split in the ECO
======================================

Question: whether the ECO can mend the clock leaves that sizing did not, whose routed wire to far registers set the
10 register clock pins over 60 ps at TT in run make_signoff_234d5bd (seven on ``clkbuf_4_3__f_clk_rx_regs``, three on
``clkbuf_3_4__f_clk_tx_regs``, both BUFx16f after the ECO's sizing).

Change: flow/eco.tcl as committed with this record plus ``runs/eco_leaf_split.diff``. A clock driver with a sink over
60 ps at SS on the routed extraction was, if a buffer with loads more than 25 um away, either moved to the centroid
of its sinks (when all were far) or given a copy at the centroid of its far sinks, fed from its own input net and
taking them over; any other driver took the next size up as before. Run on the detailed-routed database of run
make_signoff_234d5bd (flow/eco.tcl at 4 threads, flow/eco_route.tcl at 14 threads), in a folder of its own.

Result, from the stage's logs and, for slews and the trunk, flow/clock_slews.tcl and flow/trunk_report.tcl on the
ECO's routed database and its extraction:

.. code-block:: text

                                          make_signoff_234d5bd ECO   this trial
   drivers over 60 ps at SS               24                          25
     upsized / moved / split              24 / 0 / 0                  4 / 2 / 19
   hold buffers added by the ECO          1,206                       1,394
   setup after the new route, SS          +17.21 ps                   +32.91 ps
   hold after the new route, FF           -0.50 ps                    -54.91 ps (418 endpoints below zero)
   register and SRAM clock pins, TT       10 over 60 ps (worst 78.3)  0 over 60 ps (worst 45.3)
   trunk at SS, core                      288.6 to 398.5 ps, 110.0    288.1 to 419.3 ps, 131.2
     branch on                            303.3 to 398.5 ps, 95.2     288.1 to 370.0 ps, 81.9
     branch merge                         288.6 to 377.5 ps, 89.0     295.4 to 419.3 ps, 123.9

The first column's trunk figures are from the final database of that run (after the swap stage), the rest from its
ECO stage. The 418 endpoints were counted in a separate OpenROAD session with ``find_timing_paths -path_delay min
-slack_max 0 -endpoint_path_count 1`` at FF on the trial's extraction.

Reading:

- The two moved leaves did what was wanted: ``u_rx_check.entry_q[30]`` went from 78.8 to 14.4 ps of slew at SS with
  its clock arrival from 338.6 to 340.2 ps, and ``u_tx_segment.packet_index_q[14]`` from 62.4 to 16.6 ps with its
  arrival from 339.7 to 345.3 ps (``make clock-trace`` on both databases).
- The copies broke hold. The repair timed each copy's new output net without parasitics and the copy's input branch
  without its new wire, so it saw the moved sinks clocked early; after the new route they came late. The worst,
  ``u_merge.rxf_push_data[50]``, has its clock at 292.7 ps at FF against 252.7 ps before: its gate
  ``_110950__copy7`` stood 29 um from its leaf and went to a copy 28 um further east, at the centroid of far sinks on
  both sides of the leaf, so the path from ``clkbuf_3_4_0_clk_merge`` grew from about 108 to 165 um.
- One copy helped the trunk: the repeater ``wire12287`` (BUFx16f) on the always-on register tree handed its far
  leaves to a copy, and the always-on branch's latest sink went from 398.5 to 370.0 ps at SS.

Taken: the move, for a leaf whose every sink is far; the copy is not taken. A split belongs at the tree stage, where
the hold repair sees the new nets' wires, with each sink on the nearer of the two buffers.
