Clock-tree slews on release 1.0
===============================

Question: does the routed release 1.0 keep every pin of its clock tree within the slew limit, and what SS limit
follows from the routed SS-to-TT ratio? Sign-off bounds only the register clock pins at TT, where release 1.0 passed
at 44.77 ps.

Run: commit 3c109a0 (flow/clock_slews.tcl and the rule ``check-slews``), exported to a scratch folder so that no
uncommitted file of the checkout took part, and there ``make check-slews NUM_CORES=4`` with FLOW_DIR and VIEWS_DIR set
to the build folders of run ``make_signoff_026a4ba`` and CHECK_DIR to a scratch folder (15:38 to 15:43). It read that
run's 6_final.odb and erquy_dpe.spef, the flow's own extraction, in six openroad sessions, one for each corner and
mode. A pin counts once its clock of the mode reaches it from the clock port through root muxes, buffers, inverters
and clock gates, and the worse of its rising and falling slew is judged. The SS limit of 87.6 ps is 60 ps times 1.46,
the 99th percentile of the SS-to-TT ratio over the 22,252 pins of both modes in this run's pin tables.

.. code-block:: text

   SLEWS FAIL slow func: 155 of 22249 clock-tree pins over 87.6 ps, 0 without a reading, 0 nets without parasitics; worst 179.4 ps at clock_macro_leaf_13/A (buffer)
   SLEWS FAIL slow shift: 156 of 22250 clock-tree pins over 87.6 ps, 0 without a reading, 0 nets without parasitics; worst 179.4 ps at clock_macro_leaf_13/A (buffer)
   SLEWS FAIL typical func: 292 of 22249 clock-tree pins over 60.0 ps, 0 without a reading, 0 nets without parasitics; worst 174.0 ps at clock_macro_leaf_13/A (buffer)
   SLEWS FAIL typical shift: 293 of 22250 clock-tree pins over 60.0 ps, 0 without a reading, 0 nets without parasitics; worst 174.0 ps at clock_macro_leaf_13/A (buffer)
   SLEWS FAIL fast func: 277 of 22249 clock-tree pins over 60.0 ps, 0 without a reading, 0 nets without parasitics; worst 172.8 ps at clock_macro_leaf_13/A (buffer)
   SLEWS FAIL fast shift: 278 of 22250 clock-tree pins over 60.0 ps, 0 without a reading, 0 nets without parasitics; worst 172.8 ps at clock_macro_leaf_13/A (buffer)
   SLEWS FAIL: clock-tree slews over their limit or unread, logs in .../slews
   make: *** [mk/checks.mk:86: check-slews] Error 1

Pins over the limit by kind, with the worst slew of each kind in ps:

======  =====  =========  ========  ========  ==========  =========  ===========  ========
Corner  Mode   Limit, ps  Register  Memory    Clock gate  Root mux   Buffer       Inverter
======  =====  =========  ========  ========  ==========  =========  ===========  ========
SS      func   87.6       0 (50.4)  0 (37.2)  25 (131.7)  0 (35.0)   130 (179.4)  0 (63.9)
SS      shift  87.6       0 (50.4)  0 (37.2)  25 (131.7)  1 (115.1)  130 (179.4)  0 (63.9)
TT      func   60         0 (44.8)  0 (27.2)  44 (127.7)  0 (22.5)   248 (174.0)  0 (43.3)
TT      shift  60         0 (44.8)  0 (27.2)  44 (127.7)  1 (111.8)  248 (174.0)  0 (43.3)
FF      func   60         0 (44.3)  0 (22.7)  42 (132.6)  0 (16.2)   235 (172.8)  0 (34.6)
FF      shift  60         0 (44.3)  0 (22.7)  42 (132.6)  1 (110.4)  235 (172.8)  0 (34.6)
======  =====  =========  ========  ========  ==========  =========  ===========  ========

The worst pins are the same at every corner: the buffer input ``clock_macro_leaf_13/A``, an SRAM clock leaf on the
fab register tree's net ``clknet_2_3_0_clk_fab_regs`` (12 loads, a BUFx12f), the gate ``_110985_/CLK``, an SLVT
ICGx6p67DC on the always-on leaf net ``clknet_leaf_55_clk_core_on`` (11 gates, a BUFx12f), and in shift
``u_clock_ctrl.u_mux_fab.u_mux/B1``, the scan_clk input of the fab root mux on the wire from the scan clock's port
buffer. The register figure at TT, 44.8 ps at ``u_ring.stage1_data[25]$_DFFE_PP_/CLK``, is sign-off's own.

Where the 293 pins over 60 ps at TT in shift lie:

- 248 buffer inputs on 37 nets, 218 of them driven by BUFx12f and 28 by BUFx16f. Most are the tree builder's upper
  levels that feed 10 to 20 leaf buffers (``clknet_3_2_0_clk_core_on`` 20, ``clknet_3_1_0_clk_core_on`` 18), the
  branch drivers' nets to the register-tree roots and pads, and 11 of the 21 SRAM clock leaves.
- 44 clock-gate clock pins, 17 ICGx4 and 27 ICGx6p67DC, on 12 leaf nets of the always-on, merge and transmit trees,
  each a BUFx12f with 6 to 12 loads. This database has no ICGx8DC.
- The scan_clk input of the fab root mux.

The ECO mends a clock driver by the slews at its register, SRAM and gate clock pins only (flow/eco.tcl), so a driver
of tree buffers is never looked at. Why the 12 gate nets stayed over after its sizing was not traced.

The check was also seen to fail on three bad inputs, at TT in one mode each:

.. code-block:: text

   copy of the script without held_enables.tcl, shift:
   SLEWS FAIL typical shift: 45 of 22250 clock-tree pins over 60.0 ps, 21470 without a reading, 0 nets without parasitics; ...
   the extraction without the net clknet_3_0_0_clk_core_on, func:
   no parasitics clknet_3_0_0_clk_core_on
   SLEWS FAIL typical func: 280 of 22249 clock-tree pins over 60.0 ps, 0 without a reading, 1 nets without parasitics; ...
   a missing extraction, func:
   Error: clock_slews.tcl, 20 cannot read file .../missing.spef.
   SLEWS FAIL typical func: no verdict (see .../typical_func.log)

Without the held enables the timer still gives each pin below a held gate a slew, but no rising arrival, which is
why the check asks for both edges and not for a slew alone.

Not checked: sign-off's own extraction (this check reads the flow's) and the slews of the test-enable and data pins.
The outputs of dummy loads and emptied leaf buffers drive nets without loads, which have no parasitics and are left
out of the parasitics test. No repair was tried, and signoff/pending lists the check as open.
