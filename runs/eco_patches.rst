The ECO's lost minimum-area patches, and the ECO in two sessions
================================================================

Question: why the sign-off group routing passes on the first detailed route of run make_signoff_4c9c026 (5 of 5 on
its route.odb) and fails on its ECO's route (28,037 M2 minimum-area markers, some 10,000 corner-spacing markers)
although the router counted 0 violations after both.

Trial 1 (commit beb600b's ECO, on that run's route.odb, 8 threads, 16:38-17:46): the repair in one session
(extraction, slew repair with 28 nets, test-enable splits on 5 nets with 35 buffers, setup with a 40 ps margin to
+40.2 ps, hold to +5.0 ps with 626 buffers), its guides and database written, then the detailed route in a session
of its own from those guides: 0 violations. Written out as DEF, the result held 0 minimum-area patches (RECT), like
the run's own ECO database, against 157,669 in the route database. Worst setup after the new route and extraction
-54.4 ps, hold -1.8 ps (flow SDC).

Trial 2 (33 s): the route database of the same run read, extract_parasitics run, DEF written: 0 patches. The
extraction reorders every net's wire in the database and drops the router's patches; the ECO wrote its database
after extracting. The same rewrite explains the DEF's wires that end on a point 3 nm past the one before with no
extension, which lost 9 M2 wire ends in the GDS (the route database's DEF writes each segment with its layer).

Change (flow/eco_route.tcl): the ECO's route session writes its database before it extracts; the extraction and the
timing report follow. Not yet run through make.

Setup: a 40 ps margin did not hold after the new route (-54.4 ps against -37.7 ps without it). The repair times the
nets that it creates or changes with no wire at all (the OpenROAD resizer warns that it uses wire-load models, and
the kit has none), beside the extracted SPEF of the rest, so it is optimistic for its own changes. The margin is
back at the flow's 0 (commit of this record); the cause stays open.
