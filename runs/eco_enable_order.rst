The ECO's test-enable splits before its slew repair
===================================================

Question: why the ECO of run make_signoff_f216b99, which splits clock-gate test-enable nets with a pin over 288 ps,
left 5 test-enable pins of _110988_ and its copies at up to 346 ps after its new route.

Reading (openroad on that run's route.odb and eco_before.spef, 22:27): on the first detailed route _110988_/SE sat on
net3357 (32 pins, driven by load_slew3358, BUFx16f RVT) at 329 ps of slew at SS, over the split's 288 ps. The
route database has no load_slew29072; in the routed database that buffer (BUFx6f LVT) drives the 22 pins of the
net. The ECO ran repair_design first, which cut those pins off behind load_slew29072 on a new net that the timer
read with no wire; the split, which ran next, then saw no slew over 288 ps there and left the net whole, and the new
route gave it 35 fF of wire. On the same database, 12 nets had an enable pin over 288 ps, 30 over 260 ps and 70 over
200 ps.

Change (flow/eco.tcl): the splits run before repair_design, on the extracted wires. The ECO's repair section on
the same route database (6 threads, 22:29-22:36, no detailed route): 12 nets split with 67 buffers (against 18 nets
and 35 buffers after repair_design in the run), then repair_design found 16 slew violations and inserted 19
buffers (against 28 and 39), setup needed no repair, and hold took 1,389 buffers as in the run. Not yet routed.
