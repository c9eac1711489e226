Leaf splits and late leaves on the tree of make_signoff_4c9c026
===============================================================

Trials of two new steps of the tree stage's padding script (flow/cts_pad.tcl), run on the tree builder's database
(cts_built.odb) of the clean-checkout run make_signoff_4c9c026, judged at the tree stage with placement parasitics
and clock wires estimated on M5, SS, functional mode. Not routed; not in make_signoff_4c9c026 itself.

Causes read first (an own path walk from each branch's latest register back to the root mux):

- merge: the latest registers (470.8 ps) sit under a gate copy at (61, 99) um fed by a leaf buffer at (67, 86),
  whose parent is a wire-repair buffer at (157, 40) beside the tree builder's level-3 buffer; that level-3 buffer's
  parent stands at (120, 92). The twig runs about 135 um east and back west around the reorder banks.
- on: a gate of u_csr.counters at (151, 7) reaches 501.5 ps through a leaf at (102, 32) fed from (71, 137); the west
  half of the branch hangs on one 73 um drop from the north channel.
- The register trees (each branch's ungated registers) end on three levels, so one leaf buffer drove 9 to 26
  registers up to 100 um apart, with clock-pin slews of 93 to 476 ps at SS. On the routed database of
  make_signoff_be8d317 the sign-off group clocks found 32 clock pins at 133 ps against 60 at TT.

Steps:

- Leaf splits: a leaf buffer with a register over 90 ps of slew at SS has its registers cut at the median across
  the wider side of their box until each group has at most 8 registers within 20 um, each group behind a BUFx4f.
  Here 15 nets, 65 buffers.
- Late leaves: a leaf driver (a gate copy or a leaf buffer whose output reaches registers or SRAM pins only) whose
  registers arrive more than 25 ps after the domain's mean moves its clock input to the buffer net of the same
  branch, within a radius, whose arrival (plus 0.5 ps per um) brings it nearest the mean; at most 3 moved drivers
  per net, four rounds. Any net below a branch head through buffers carries that branch's clock, so the move keeps
  every register's clock and enable.

.. code-block:: text

   tree stage at SS            merge          on             reorder        rx             tx             fab
   make_signoff_4c9c026        377.8-470.8    382.7-501.5    385.4-469.9    382.8-411.5    383.6-415.6    279.4-360.8
   leaf splits only            387.5-470.8    382.7-501.5    381.6-473.7    386.4-414.4    383.6-413.4    279.4-360.8
   + late leaves, 30 um        384.4-469.5    383.0-465.9    381.6-473.7    383.0-414.4    381.5-410.3    279.4-360.8
   + late leaves, 60 um        383.8-461.9    383.8-475.7    384.0-449.6    385.3-414.4    382.0-413.4    279.8-347.1

The 60 um trial moved 85 drivers (52, 23, 8 and 2 a round) and is taken into flow/settings.tcl. Core spread falls
from 382.7-501.5 ps to 382.0-475.7 ps and fab from 279.4-360.8 to 279.8-347.1 ps. Clock-pin slew over 70 ps at SS:
the worst register-tree leaf falls from 234 ps (the run's post-tree database) to 84 ps; 312 pins remain over 70 ps,
nearly all under ICGx2 gate copies with 8 registers at 70 to 81 ps. Worst setup before the post-tree repair
-469.4 ps against -474.3, worst hold -57.1 against -76.1 ps.

Not met: the insertion limit of 350 ps and the 80 ps skew are far off at this stage; the latest drivers left are
those with no earlier net of their branch within 60 um (the merge twig above, the west half of the always-on branch).
