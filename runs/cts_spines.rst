Clock tree, first attempts: script spines and tree builder on the gate outputs
==============================================================================

Both runs were made on a placed database of an intermediate netlist (RTL between commits 8be6cee and 8f33cb5), to
find the tree's structure before the final RTL was placed; their figures are for that netlist.

Script spines (flow/cts.tcl before commit 3671c73)
--------------------------------------------------

A chain of BUFx12f SLVT buffers ran from each hub gate to the centre of its branch's sinks, one every 60 um, and the
tree builder was given the nets at the spines' ends:

.. code-block:: text

   spine tx: 181 um, 4 buffers, tap at (62.2, 75.5)
   [WARNING CTS-0105] Net "clk_tx" already has clock buffer clock_spine_tx_412501. Skipping...

The tree builder skips any net that a buffer already drives, so every branch was left as one spine buffer driving
thousands of sinks: insertion up to 798 ps (fab, a register file's write clock), setup skew 361 ps on core_clk. The
spine buffers were dropped; each branch is now grown by the tree builder from its hub gate, and the spine is the
top two levels of that tree, which carry the double rule.

Tree builder on the gate outputs, fine-grained gates given their own trees
--------------------------------------------------------------------------

.. code-block:: text

     5   11.5   97.8   75.9   87.3 ^ u_clock_ctrl.u_mux_core.u_mux/Y (AO22x2_ASAP7_75t_R)
     2   30.0  244.6  121.3  208.6 ^ u_clock_ctrl.u_gate_on.u_icg/GCLK (ICGx2_ASAP7_75t_R)
     ...
     1    2.5   42.2   44.9  448.5 ^ _111497_/GCLK (ICGx1_ASAP7_75t_R)
    11    8.5   19.3   29.7  523.2 ^ clkbuf_leaf_22__059450_/Y (BUFx8_ASAP7_75t_SL)

Three causes: the root mux drove the five gates with a 98 ps edge; each ICGx2 hub gate drove the long wire to its
tree's root (245 ps edge, 121 ps); and each fine-grained gate sat at a leaf of its branch with a tree of three to
five levels of its own below it, so gated registers arrived about 160 ps after ungated ones. The next runs put a
BUFx16f SLVT after the root mux and after each hub gate, and let each fine-grained gate drive its registers itself
(cts_direct_gates).
