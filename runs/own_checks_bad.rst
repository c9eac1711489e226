Own checks on bad inputs
========================

Each of the project's own checks was run once on an input made bad on purpose, in a scratch folder under build/
(not committed), and failed as it should.

Cell mix (checks/cells.tcl)
---------------------------

A copy of the repaired database with 30,000 RVT cells swapped to their SLVT twins by swapMaster:

.. code-block:: text

   make check-cells CHECK_CELLS_DB=build/checks/bad_slvt.odb CHECK_DIR=build/checks/bad
   slvt_count_pct               39.56
   slvt_area_pct                25.72
   CELLS FAIL: SLVT share 39.56% of cells is over 28%

Four-state reset check (checks/xcheck_tb.sv)
--------------------------------------------

A copy of the RTL with the reset of the transmit skid buffer's valid flop removed (dpe_port_tx):

.. code-block:: text

   make check-x CHECK_X_RTL=build/checks/bad_rtl CHECK_DIR=build/checks/bad
   X CONTROL: tx_axis_tvalid
   x_controls 1
   XCHECK FAIL

The same run on the good RTL first flagged tx_axis_tlast, which comes from a payload register without reset; TLAST
and WLAST are now judged with their valid, as the AXI rules read, and the good RTL passes.

Scan shift simulation (checks/scan_chains.py)
---------------------------------------------

The stitched netlist with the scan inputs of two flops swapped, and a copy with one clock gate's test enable tied
low:

.. code-block:: text

   make check-scan CHECK_SCAN_NETLIST=build/checks/stitch_bad_si.v CHECK_DIR=build/checks/bad
   SCAN FAIL: chain 4: ends at scan_out[5] after 1783 flops
   SCAN FAIL: chain 5: ends at scan_out[4] after 3310 flops
   SCAN FAIL: no shift simulation, since a chain could not be traced

   make check-scan CHECK_SCAN_NETLIST=build/checks/stitch_bad_se.v CHECK_DIR=build/checks/bad_se
   MISMATCH chain 2 cycle 2546: scan_out x, expected 0
   chain 2: length 2546, 2565 mismatches
   SCAN FAIL: shift simulation 0 failed with exit code 1

On the good stitched netlist: 8 chains (2,546, 2,547, 2,546, 2,547, 2,546, 2,547, 1,335, 1,335), 5,110 shift cycles,
22,939 bits compared, 0 mismatches, in 2 min 52 s.

Idle power (checks/idle_power.tcl)
----------------------------------

A copy of the clock-tree database with the transmit hub gate's enable moved onto a tie-high net, and a run with the
idle window replaced by the busy one:

.. code-block:: text

   POWER FAIL: regional gates pass their clock in the idle window: u_clock_ctrl.u_gate_tx.u_icg
   POWER standard cells: idle 93.162 mW, full load 93.162 mW, idle 100.0% of full load (limit 20%)
   POWER FAIL: idle power is 100.0% of full load, over the limit of 20%

On the good database (cts_built of run cts_direct_gates, placement parasitics): idle 5.329 mW, full load 93.162 mW,
5.7%, POWER PASS.

Trunk report (flow/trunk_report.tcl)
------------------------------------

The trunk report fails on the real trees of this session, whose core domain misses its limits (runs
cts_direct_gates and cts_span, TRUNK FAIL with each missed limit listed).
