Far clock leaves at the tree stage, and where the routed core skew comes from
=============================================================================

Question: whether the ECO's remedy for far leaves (a move, or a copy for the far loads) belongs at the tree stage,
where the hold repair would see the new nets' wires, and what it does to the tree's insertion and skew there; and why
the routed core skew (109.0 ps at SS in run make_signoff_026a4ba) is wider than the tree stage's estimate.

Run: runs/cts_far_leaves.tcl on the tree stage's database of run make_signoff_026a4ba (cts.odb), slow corner,
functional mode, wires estimated from placement as the tree stage does (clock wires on M5), trunk measures of
flow/trunk.tcl before and after; placement was not legalized. The copy takes only the far loads (over 25 um away)
that lie nearer to it than to the buffer, its place found in two rounds. Then ``make clock-trace`` on the routed
database before the ECO (route.odb with the ECO's first extraction) and on the final one.

Result at SS, core sinks:

.. code-block:: text

   tree stage, as built                            329.4 to 402.1 ps, skew 72.8
   every clock buffer mended (75 moved, 142 copies) 301.5 to 424.0 ps, skew 122.5
   leaf buffers only (5 moved, 29 copies)          310.5 to 402.1 ps, skew 91.7
   routed, final (make_signoff_026a4ba)            289.7 to 398.7 ps, skew 109.0

   u_merge.check_block_q[2][1], an earliest core register, behind clkbuf_leaf_32_clk_merge:
   routed before the ECO   305.5 ps (leaf BUFx8, 78.5 ps of slew at its gates)
   final                   290.6 ps (leaf upsized by the ECO to BUFx12f, 56.2 ps)

Reading:

- Upper tree levels drive far loads by design, and mending them unbalances the tree. Even leaves alone, mended after
  the tree stage has balanced the branches and padded the early leaves, lose 19 ps on the early side: the moved and
  copied leaves come earlier than the pads assumed. A mend at the tree stage would have to come before the padding,
  and it would still rest on the placement estimate.
- The latest core sink, the always-on synchronizer, stays near 400 ps at every step (402.1 estimated, 397.3 routed
  before the ECO, 398.7 final): it is set by the always-on register tree's path (runs/clock_trace_make_signoff_234d5bd.txt).
- The earliest sinks move from the estimate to the route and again in the ECO: the merge leaves whose far gates read
  up to 186 ps of slew on the routed wires were upsized by the ECO and came 15 ps earlier (305.5 to 290.6 ps for the
  register above). The routed skew is wider than the estimate at its early end, where the ECO's sizing acts after
  the padding, which confirms the cause that run make_signoff_234d5bd suspected.

Not taken: nothing changes in the flow. The lead for the trunk is a leaf-span bound or a calibrated leaf-wire
estimate before the tree stage pads, so that the ECO has no leaf left to size.
