Static drop against the upper supply straps
===========================================

Question: where the static drop of 5.60% (VDD) and 5.45% (VSS) that the sign-off group ir measured on the patched
database of run make_signoff_be8d317 arises, and which grid brings it under 3%.

Method: flow/ir_study.tcl on that routed database (be8d317). It removes the signal wires, the fill and the supply
grid, builds the grid of flow/pdn.tcl again with the variant's M7, M8 and M9 straps, and runs OpenROAD's static
analysis of VDD at the slow corner with every net and input toggling at 0.2 of its clock (not the sign-off group's
workload activity). The base variant gives 5.63%, next to the sign-off group's 5.60%, so the study's activity serves
to compare variants. The table's first two rows were run with the committed script; the others with the same grid
steps in a scratch copy before it was committed.

.. code-block:: text

   variant  M7 straps              M8 pitch  M9 pitch  worst VDD drop
   base     0.544 um every 21.6    21.6      21.6      5.63%   worst at u_rx_fifo.g_bank[3] regfile
   m7       0.544 um every 10.8    21.6      21.6      3.13%
   m7x4     0.544 um every 5.4     21.6      21.6      2.72%
   m7w      1.088 um every 21.6    21.6      21.6      4.75%
   m8       0.544 um every 10.8    10.8      21.6      2.68%
   m9       0.544 um every 10.8    10.8      10.8      2.54%   worst at u_tx_fifo.g_bank[3] regfile

Reading: the drop is local to the register files (the average drop is 2.9 mV against 35.5 mV at the worst); a wider
M7 strap at the same pitch helps little, more crossings of M6, M7 and M8 help most, so the step from the M6 straps up
through the sparse M7 straps limited the supply to each register file. Two more variants (M5 0.24 um, M6 0.384 um)
were refused by the grid generator as widths off the kit's grid and did not run.

Change (flow/pdn.tcl, commit 4c9c026): M7, M8 and M9 straps every 10.8 um (variant m9). M7 carried 1.6% of the global
router's demand on make_signoff_be8d317, so the doubled straps cost its signals little. The sign-off figure on a
database built with the new grid comes from run make_signoff_4c9c026.
