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
buffers (against 28 and 39), setup needed no repair, and hold took 1,389 buffers as in the run.

Routed (run eco_enable_routed, 22:30-23:55): the clean clone of run make_signoff_f216b99 brought to commit a22d051,
``make gds NUM_CORES=8`` from its route database (ECO, new detailed route with 0 violations, swap stage, final
database, GDS), then ``signoff run --only electrical,slack,routing,drc,lvs -j 12``. After the new route the flow's
timing read setup -8.50 ps and hold +5.28 ps; the swap stage took 8 endpoints to +9.93 ps with 10 SLVT cells.

.. code-block:: text

   PASS  lvs         7 of 7
   PASS  slack       36 of 36
   OPEN  electrical  11 of 13: slew/func/SS and slew/shift/SS, 8 pins over; worst eco_enable_6329096/A 348.6 ps,
                     eco_enable_6029093/A 347.7 ps (at most 320); TT and FF pass

The split moved the miss: the gates' test-enable pins now pass, and the inputs of the split's own buffers, which
stay on the original net across its whole span, are over the limit at SS. The item stays open.
   FAIL  drc         3 of 4: rule M6.W.3, 2 markers at (169.24, 37.71) and (168.60, 37.71), an M6 vertical width
                     that is an even multiple of the minimum; stock blocks have none
   PASS  routing     5 of 5

The drc markers lie on M6, which carries the double-width clock spines; which net drew them was not read. Run
make_signoff_f216b99's ECO route of the same tree had none.

Outcome: the order is taken back (flow/eco.tcl as before commit 81a8617), so that the
flow stays the one of run make_signoff_f216b99, whose whole sign-off is recorded. The next attempt at the item must
also give the split's buffers a driver near them (a split of the trunk of the net, not only of its leaves), and the
double-width spines' M6 pieces need a check of their own before the ECO's route is accepted.
