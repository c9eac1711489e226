The hand-off views of run make_signoff_026a4ba read by a small top
==================================================================

Question: whether the views that ``make views`` wrote on the fixed outline time the block's ports in a small top as
they did on the earlier outline (run views_trial), and how far the Liberty model and the netlist with its SPEF lie
apart there.

Run: ``make views-trial NUM_CORES=4`` in the clean clone of run make_signoff_026a4ba, at commit 026a4ba, after its
``make signoff``, on the views of that run's final database (flow/integration_trial.tcl, one OpenROAD session per
mode, corner and view; flow/integration_compare.py). The trial's method is that of run views_trial.

Clock ports of the top, at the mean arrival of the block's registers below each root mux on the netlist, in ps:

.. code-block:: text

   func   SS core_clk 300.0  fab_clk 199.7    TT 240.2  156.9    FF 209.1  134.4
   shift  SS core     316.1  fab     254.0    TT 252.2  204.7    FF 219.2  178.3   (scan_clk below each root mux)

Port slack in ps, worst over the data ports, and the largest difference (netlist less model) over those ports and over
the two reset pins, as flow/integration_compare.py printed it:

.. code-block:: text

   mode  corner check   liberty  netlist  largest  at port                  resets  one view only
   func  ss     setup     500.7    465.5    -43.8  rx_axis_tdata[141]       -317.3  0
   func  ss     hold       71.8     16.5    -75.2  scan_out[5]                      0
   func  tt     setup     607.7    588.2    -31.1  rx_axis_tdata[141]       -253.6  0
   func  tt     hold       49.3      7.8    -57.8  scan_out[5]                      0
   func  ff     setup     662.5    646.9    -22.7  rx_axis_tdata[213]       -220.1  0
   func  ff     hold       34.7      0.6    -49.2  scan_out[5]                      0
   shift ss     setup    9233.0   9195.0    -44.7  rx_axis_tdata[141]       -333.6  0
   shift ss     hold       71.5     15.9    -75.5  scan_out[5]                      0
   shift tt     setup    9387.5   9360.4    -31.7  rx_axis_tdata[201]       -265.9  0
   shift tt     hold       49.1      7.5    -58.0  scan_out[5]                      0
   shift ff     setup    9469.8   9448.6    -23.2  rx_axis_tdata[213]       -230.4  0
   shift ff     hold       34.5      0.3    -49.2  scan_out[5]                      0
   TRIAL DONE: every port is timed in both views or in neither

Every port is timed in both views or in neither (2,622 of 2,736, as before). The worst data ports from the netlist
are tx_axis_tready or ring_in_valid for setup and tx_axis_tdata[251] for hold in every mode and corner: +0.6 ps in
func and +0.3 ps in shift at FF, against +4.9 and +4.3 ps on the earlier outline.

Reading: the model stays optimistic by about the same amounts as on the earlier outline, up to 44.7 ps on setup
(54.1 before) and 75.5 ps on hold (75.3), and 220 to 334 ps on the reset pins (229 to 360). The causes of the data
ports' differences were not traced. The largest hold differences now sit on scan_out[5], an output, as before on the
outputs. The top's hold margin at tx_axis_tdata[251] is small on the netlist at FF; sign-off's own output-hold check
(output delay -min 0 from the mean arrival) reads +27.9 ps there.
