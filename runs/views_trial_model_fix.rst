The Liberty model held to the netlist at the block's ports
==========================================================

Question: why the Liberty models of release 1.0 read the block's ports better than the netlist with its SPEF (run
views_trial_026a4ba: up to 44.7 ps on setup, 75.5 ps on hold and 334 ps at the reset pins), and whether models
written with the causes fixed stay within 5 ps of the netlist, or on its pessimistic side, at every data port and reset
pin in both modes at SS, TT and FF.

Runs, both at commit 0d592c2 with ``NUM_CORES=4``, on the final database of run make_signoff_026a4ba. The flow folder
held links to that database and its netlists and a copy of its final stamp, and ``make -o`` kept the final stamp and
database as they were, so no flow stage ran.

- ``views_trial_026a4ba_check``: ``make views-trial`` on copies of the release's views (abstract, netlist, SPEF and
  the six Liberty files), with their own stamp held by ``make -o``, so nothing was rebuilt. The release's models,
  timed by the new check.
- ``views_trial_model_fix``: ``make views`` rebuilt the abstract, SPEF and the six Liberty files at commit d95786d
  (flow/timing_model.tcl and flow/timing_model_arcs.py as at 0d592c2), then ``make views-trial``. The abstract,
  netlist and SPEF equal the release's, the SPEF but for its date line. flow/timing_model_arcs.py of commit 561a2df
  writes the same six Liberty files from the same figures, byte for byte.

Causes
------

We timed the block in the model builder's session, read ``report_checks`` and the trial's reports, and read the
model builder's source (OpenSTA, MakeTimingModel). Trial figures are from run views_trial_026a4ba in func at SS, and
the arcs' moves from the same mode and corner of run views_trial_model_fix or of the intermediate model described under
Results.

- Derates. write_timing_model sets the SDC's derating factors aside while it times the block, with the port delays
  and loads. Three models of func SS written in one session, with the SDC's derates, with none and with 0.5 early and
  2.0 late, are identical. The models therefore carry neither the 5% OCV nor the memories' 10%. The latency it takes
  off an input's setup arc is the underated early one, and the data delay the underated late one. The derates move
  the inputs' hold arcs by 12.0 to 27.7 ps and, with the outputs' load below, the late clock-to-output arcs by 5.9 to
  20.5 ps. In the intermediate model they moved the inputs' setup arcs by 11.3 to 26.8 ps.
- Minimum and maximum arcs. A clock-to-output arc holds the late arrival only, and a top's hold check reads it as the
  early one. The early arrival lies 46 to 76 ps below it at SS, which is the whole of the outputs' hold optimism
  (45.7 to 75.2 ps).
- Input slew. Every arc is timed from an ideal edge at the port, and a check arc is one number that cannot follow the
  slew at its pin. The trial's x1 launch registers give up to 56.1 ps (SS, rx_axis_tdata[201], 2.68 fF), and the
  block's first buffer there took 51.0 ps behind that edge. This left the inputs' setup 7 to 19 ps optimistic once the
  derates were in.
- Reset pins. The model builder takes the capture clock's latency off the reset's arc, though the block's bound
  ignores latency, and a top bound that ignores latency then credits it. The intermediate model moved these arcs
  by 196.6 to 317.9 ps.
- Load at the outputs. The clock-to-output tables count the top's load in place of the block's own wire to the pin.
  This is within the 6 to 21 ps above.
- Clock latency and reconvergence. The port paths we reported in both views read 0.00 ps of clock reconvergence
  pessimism, and no port path can read more, because the top's registers take their clocks from ports of their own. The latency at the block's registers
  differed between the views only through the derates.

Fix
---

flow/timing_model.tcl times every port in the model's session twice, with the block's constraints and as the model
builder saw them (no derates, no output loads, ideal input edges), from the port pins' arrival and slack.
flow/timing_model_arcs.py, now part of the Liberty rule, moves each of the model builder's arcs onto the block's
figures.

- Input setup and hold arcs move by the change in the port's arrival plus slack (setup) or arrival less slack (hold),
  which equals the change in data delay less clock latency.
- Each clock-to-output table is moved so that at the SDC's 4 fF load it gives the block's late arrival. A second arc
  from the same clock gives the early arrival. OpenSTA keeps one of two arcs that match in pins, type and condition,
  so the early arc carries ``when`` on its own clock pin.
- A reset pin's arc is its data delay plus the synchronizer's setup time, from the path that its own bound times.
- The input slew is what write_timing_model cannot express, so it takes a guard band from the trial. The setup side
  of every data input and reset pin is timed at 60, 40 and 30 ps at SS, TT and FF, the trial's worst input edges
  (56.1, 35.7 and 25.1 ps) rounded up to 5 ps. Each such input states it as max_transition, and the trial fails where
  a top register's edge is slower. Hold keeps the ideal edge, which gives the shortest data path.

flow/integration_compare.py now fails where the model reads any data port or reset pin more than 5 ps better than
the netlist, or where an input's edge is slower than the model's max_transition.

Results
-------

Run views_trial_026a4ba_check, on the release's models:

.. code-block:: text

   mode  corner check   liberty  netlist  optimism  at port                 resets  over  one view   slew  limit
   func  ss     setup     500.7    465.5     +43.8  rx_axis_tdata[141]      +317.3  2552         0   56.1   none
   func  ss     hold       71.8     16.5     +75.2  scan_out[5]                     2565         0   56.1   none
   TRIAL FAIL: the model reads 31153 port checks, counted over every mode and corner, more than 5 ps better than the netlist
   TRIAL FAIL: 7572 input edges, counted over every mode and corner, are slower than the model states as their max_transition
   make: *** [mk/views.mk:90: views-trial] Error 1

Run views_trial_model_fix, on the fixed models:

.. code-block:: text

   clock_to_output_max: 2720 tables moved by +5.9 to +20.5 ps          (func SS)
   clock_to_output_min: 2720 tables moved by -75.5 to -45.6 ps
   hold: 2520 tables moved by +12.0 to +27.7 ps
   reset: 4 tables moved by +213.2 to +334.5 ps
   setup: 2520 tables moved by +25.8 to +47.9 ps

   mode  corner check   liberty  netlist  optimism  at port                 resets  over  one view   slew  limit
   func  ss     setup     455.2    465.5      -0.9  cpl_data[18]              -8.0     0         0   56.1     60
   func  ss     hold       16.4     16.5      +2.2  m_axi_wdata[92]                    0         0   56.1     60
   TRIAL PASS: every port is timed in both views or in neither, none reads more than 5 ps better in the model, and every input edge is within the model's max_transition

Worst optimism, the model's slack less the netlist's at the worst port, in ps. A negative figure means the model is
pessimistic at every port.

=====  ======  ===============  ===============  ===============
Mode   Corner  Setup, data      Hold, data       Reset pins
               before / after   before / after   before / after
=====  ======  ===============  ===============  ===============
func   SS      +43.8 / -0.9     +75.2 / +2.2     +317.3 / -8.0
func   TT      +31.1 / -0.7     +57.8 / +1.5     +253.6 / -7.5
func   FF      +22.7 / -0.5     +49.2 / +1.2     +220.1 / -5.6
shift  SS      +44.7 / -0.9     +75.5 / +2.2     +333.6 / -8.0
shift  TT      +31.7 / -0.7     +58.0 / +1.5     +265.9 / -7.5
shift  FF      +23.2 / -0.5     +49.2 / +1.2     +230.4 / -5.6
=====  ======  ===============  ===============  ===============

After the fix the inputs read 2.6 to 11.1 ps pessimistic on setup at SS (the guard band, less at lighter ports) and
5.0 to 15.9 ps pessimistic on hold. The outputs read 0.9 to 4.0 ps pessimistic on setup, and on hold from 0.1 ps
pessimistic to 2.2 ps optimistic. The largest optimism left is 2.2 ps on hold at m_axi_wdata[92] at SS, where the
early table, set at 4 fF, meets the trial's lighter load; we did not trace it further. Every port is timed in both
views or in neither, 2,622 of 2,736, as before.

While the fix was being written, an intermediate model of func SS with derates, early arcs and reset arcs but without
the input slew left the inputs' setup 7.3 to 18.5 ps optimistic and the reset pins 8.6 ps. Those scripts were not
committed.

Not checked
-----------

- The trial's clocks reach the block's clock pins with an ideal edge. The model, like the builder, times the block's
  tree from an ideal edge, and states no limit on the clock pins' slew.
- The min_clock_tree_path and max_clock_tree_path arcs are left as write_timing_model writes them, without derates.
  The trial does not read them.
- No tool but OpenSTA read the models; how another reads the early arc's ``when`` was not tried.
- The signoff command was not run on the new views.
