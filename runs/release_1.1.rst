Release 1.1
===========

Release 1.1 of erquy_dpe is commit 855f394, the commit on which run make_signoff_855f394 ran its sign-off and own
checks (runs/make_signoff_855f394.rst gives the commits at which its earlier stages ran, and why their results are
those of 855f394). It replaces release 1.0 (commit 026a4ba), which stays buildable from its commit.

Release bars: ``signoff run signoff/erquy_dpe.toml --release -j 8 --out build/signoff_release/erquy_dpe`` in the same
checkout and build folder, after ``make signoff`` (about 00:48 to 01:25), with runs/signoff.csv as that run's
``--record`` had written it (the same content is committed after 855f394):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1645 s
         note: the deck ran on 116 of the die's 578 windows; --seed draws others
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS erquy_dpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every group passed; the ``record`` group compared the recorded figures with the run's and found each within its
tolerance.

What changed from release 1.0, with the figures of both in runs/make_signoff_855f394.rst:

- The clock structure: each region's sinks cut into groups by place, each behind a copy of the region's gate on the
  hub net, every register one clock gate below a tree built from its group's centre and reached by a repeated spine
  (doc/plan.rst, Clocking). The trunk is met at SS, TT and FF: core 339.1 ps and 68.9 ps of skew at SS (release 1.0:
  398.7 and 109.0), fab 268.3 and 40.8 ps; every port register within 20.3 ps of its domain's mean (28.6 ps); the 29
  gate clock pins within 8.7 ps (runs/trunk_report_make_signoff_855f394.txt).
- The ECO's detailed route under the V1 guard, which keeps the router's V1 cuts 23 nm from the clock gates' own cuts.
- Liberty models that read no data port or reset pin more than 5 ps better than the netlist (1.2 ps at most, run
  views_trial_855f394; release 1.0's models were up to 75.5 ps optimistic, run views_trial_026a4ba).
- Setup +32.5 ps (16.5), hold +2.4 ps (2.2), 10,378 hold buffers (11,942), 135.18 mW (136.32), idle 8.2% (9.0%),
  global-route overflow 0 (1 gcell), 918,476 vias (931,069); static IR drop 2.58% in both.

Two figures are not better than release 1.0's, both inside their bounds: the gate clock pins on the hub net spread
8.7 ps at SS over 29 gates and copies (0.9 ps over 5 gates; bound 20 ps), and the ECO adds 1,964 hold buffers (1,206)
of 10,378 in all (11,942). The release goes out since the trunk is met and every other figure is better or equal.

Open at the release, as the project's own item (signoff/pending, README):

- Clock-tree slews: 93 pins over 60 ps at TT in func and 94 in shift (worst 126.9 ps at a tree buffer's input, 41
  clock-gate clock pins, the fab root mux's scan_clk input at 107.9 ps in shift), against 293 in release 1.0 (run
  clock_slews_release_1.0). Register and SRAM clock pins are within (45.6 and 22.0 ps). What limits it is in the
  record of run make_signoff_855f394: spine segments routed on M4 and M5 rather than the wide M6 and M7, and the
  always-on groups' long upper tree levels.

CI: ``.ci/run`` on a clean clone of 855f394 with an empty HOME exited 0 (01:07 to 01:24). The clone stood outside the
project's parent folder, so sign-off's ``lock`` item printed N/A there (no locked file beside it); the ``make signoff``
run above compared the lock and passed it.
