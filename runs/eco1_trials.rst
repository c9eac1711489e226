ECO 1 trials on release 1.2's database
======================================

Runs ``eco1_trial_mean``, ``eco1_trial_median``, ``eco1_trial_relaxed`` and ``eco1_trial_equiv``, on the final database of run
``make_signoff_2b8a380`` (release 1.2), at commits 3568fd2 to 262de66. None of them reached a signed-off database.

Start and patch
---------------

The start is run make_signoff_2b8a380's own final database (its build folder copied, sha256 11a90cb7524cb29f...). It
has not yet been rebuilt from a clean checkout for this ECO, so that it hashes the same when make rebuilds it is not
shown here. The stamps of every base stage up to the ECO compare equal in the copied folder, so make did not rebuild
any base stage.

The patched RTL, synthesized by the base's script unchanged (87 s), has 70,198 cells against 69,893. flow/eco_cones.py
compared the two netlists register by register (report ``build/eco1/flow/eco1_cones.txt``):

======================================================  =========
Registers whose inputs differ in structure              2,845
Changed registers, inputs differ in simulation          72
New registers                                           36
Registers and clock gates named otherwise by synthesis  187
Copied gates                                            393
Start nets reused at the cone boundary                  285
Start gates swept                                       211
======================================================  =========

The 72 changed registers are the fab-side CSR state (state, csr_hreadyout, csr_hrdata, request_toggle), the 32 bits of
response_data, u_rx_check.event_q[0] and the three regional enables en_rx_q, en_reorder_q and en_merge_q, whose busy
term now takes event_q[4]. That is the set that the RTL change implies. Plain random vectors (4 rounds of 4,096) found 65
of them and missed the en_* enables, whose difference needs every other term of a wide OR at 0, and some csr_hrdata
bits, which differ only in the decode cycle of word 12; the simulation now also draws inputs that are 1 or 0 with
probabilities down to 1/128, on 65,536 vectors a round. The check is a simulation, not a proof; sign-off's equiv
proves the patched netlist.

Trials
------

==============================  ===================  ===================  =====================================
Run                             After the route      After the repair     Cause, and the fix that followed
==============================  ===================  ===================  =====================================
eco1_trial_mean                 -605.0 ps, hold      -134.6 ps (the       New cells at the mean place of their
                                +1.13 ps, TNS        15 registers on      neighbours: the counter's bits spread
                                -19,693 ps           new leaf gates were  over 100 um of the block's height, and
                                                     unclocked, see       long start nets (a reset, a decode) took
                                                     below)               new loads at their roots
eco1_trial_median               -861.4 ps, hold      -78.2 ps, TNS        Median places and the counter together;
                                +2.51 ps, TNS        -4,920 ps, after     the new gates themselves stayed spread,
                                -35,671 ps           61 start cells'      with 15 to 33 fF on single-fanout nets;
                                                     resizes were set     with 30 of the resizes kept in place
                                                     back                 the same repair read -72.4 ps
eco1_trial_relaxed              -263.9 ps, hold      -91.2 ps, hold       New gates relaxed toward their
                                -6.83 ps (-7.87      +2.62 ps, TNS        neighbours (commit 262de66), resizes
                                with the SDC read    -8,054 ps; 66        kept where they fit (16 of 30); setup
                                after the SPEF),     repair cells         is still short on the same two paths
                                TNS -20,764 ps
==============================  ===================  ===================  =====================================

Setup is worst on the read path from the fab-side request_word through release 1.2's four-level decode tree into
the new response_data mux (a max-delay crossing of 1,000 ps) and on the new counter's carry and saturation chain.
With the new gates relaxed toward their neighbours (commit 262de66) the placement estimate of the worst read path
went from -641.5 to -218.2 ps and the counter's bits stayed beside the CSR block (x 170 to 179 um, y 17 to 27 um);
release 1.2's own paths read at least +10.1 ps on the same estimate. Routed (run eco1_trial_relaxed) it read
-263.9 ps, and -91.2 ps after the repair, so the placement alone does not close it.

- The leaf gates that the ECO adds were first named eco1_leaf_gate_*, which the flow's constraints do not declare
  unknown at their enables, so OpenSTA passed no clock through them and 15 registers were unclocked in the flow's
  timing (the final stage's check_setup stopped on them). They now take the tree stage's names,
  clock_leaf_gate_eco1_*.
- The repair's scope first counted every refilled filler as new (their names are read with lindex, which drops the
  backslashes of escaped names); a dont_touch start cell then stopped repair_design with RSZ-3006, since a buffer
  between a start driver and its loads changes the start cell's pins. Start cells now stay free, pin swaps, clones,
  buffer removal and Vt swaps are off, and start cells that the repair resizes are set back: 61 were, which left
  -78.2 ps.
- Each detailed route kept the untouched nets' wires but worked over the whole block, as a first route does:
  41.5 to 59.8 minutes on 8 threads, peak 41.4 to 43.1 GB, 0 violations at the end.
- The second route of eco1_trial_median did not run: a project script run beside the first route of the relaxed
  placement took the free memory, and the kernel stopped the route (``Out of memory: Killed process ...
  (openroad.bin) ... anon-rss:41197960kB``).

Equivalence and frozen figures
------------------------------

Run eco1_trial_equiv ran signoff's structure, crossings and equiv on a final netlist written from the relaxed
placement (logic as routed, no repair buffers), against the resynthesized patch:

- structure 7 of 7, crossings 10 of 10.
- equiv 5 of 6: "54 of 17991 registers' next states are undecided", after ``&fraig -x -C 50000; &sat -a -z -C 50000``:
  u_tx_segment.stage2_data_term_q (32 bits), u_tx_protect.stage2_data_term_q (16) and 6 bits of
  u_rx_check.ctx_icrc_term_q. Their RTL is unchanged and they simulate equal; synthesis of the patched RTL mapped their
  CRC XOR trees differently from release 1.2's, and the ECO keeps release 1.2's gates there. Copying those 54
  registers' cones as well (eco_cones.py --copy) would take the copied gates from 393 to 3,606, mostly XNOR2, and
  all 80 bits of the three registers to 5,454.
- signoff's frozen check on a final database written from a placed trial: ports, pins, pin_order and outline
  unchanged; placement lists the 211 swept gates as removed and clock_tree the 36 new registers and the leaf gate as
  added, which signoff/erquy_dpe_eco1.frozen.toml now excepts. Figures: cells_added 430, cells_removed 211,
  cells_resized 0, cells_moved 0.

Not done
--------

The ECO's repair with setup met, the second route, the ECO's GDS and views, its sign-off run and own checks, and the
release 1.3 run from a clean checkout.
