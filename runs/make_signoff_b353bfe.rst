Branch groups, to sign-off: trunk met, SIGNOFF FAIL on two DRC markers
======================================================================

Question: whether the branch-group clock structure (run cts_groups), taken through the whole flow with the ECO's new
clock mend and early-leaf pads, meets the trunk's insertion, skew and port-register bounds on the routed database,
and what sign-off and the own checks give.

Run: a clean clone of commit b353bfe beside an empty build folder, ``make signoff NUM_CORES=8 SIGNOFF_CORES=12
SIGNOFF_FLAGS=--record`` (17:04 to 21:01). Before the views were built the clone was pulled to commit c9e2c65, which
changes no input of any flow stage (the views trial, the layout picture, the idle-power check's gate list, docs), so
the own checks ran at c9e2c65. The flow is that of run cts_groups plus the ECO of commit b353bfe.

Sign-off (``signoff run signoff/erquy_dpe.toml --record -j 12``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 293 s
   FAIL  drc          3 of 4 items passed, 763 s
         fail rule/V1.S.2: 2 of 'Min. corner-to-corner spacing between two V1 instances - both with a 5 nm M2
         end-cap : 23nm' at (39.74, 66.79) in erquy_dpe, (286.58, 107.29) in erquy_dpe; stock blocks have none
         note: the deck ran on 116 of the die's 578 windows; --seed draws others
   PASS  routing      5 of 5 items passed, 1070 s
   PASS  clocks       13 of 13 items passed, 1371 s
   SIGNOFF FAIL erquy_dpe (not signed off): 27 passed; failed: drc

   slack   setup/func/SS +32.3 ps, m_axi_rvalid to _110941__copy16/ENA
   slack   hold/shift/FF +2.8 ps, u_tx_fifo.read_gray[4] to u_tx_fifo.u_sync_read_gray.sync_stage1[4]
   clocks  slew/func/TT 45.8 ps (at most 60); 0 of 17925 register clock pins over
   clocks  port_skew/func/SS/core_clk 17.0 ps (at most 50), fab_clk 16.4 ps (at most 45.5)

The detailed router reported no violation, and the route converged as release 1.0's did (24,379 violations after
the first pass, 0 at the end). ``signoff run --only drc --seed 2`` on the same GDS drew other windows and found 4
markers of the same rule, one of them at (39.74, 66.79) again. Both default-draw markers sit among dense pin-access
vias of flops and INVx1 cells in the transmit column and the east column. Release 1.0's route had none in the default
draw. Every other group passed; the figures were written to runs/signoff.csv in the clone and are not committed,
since the run did not pass.

Own checks: trunk, power, cells, xcheck and scan PASS; slews OPEN (signoff/pending).

.. code-block:: text

   corner  core latest  core skew  fab latest  fab skew  port registers (core / fab)  gate spread
   SS      339.1 ps     68.9 ps    268.6 ps    41.2 ps   20.1 / 18.2 ps               8.7 ps
   TT      274.1 ps     58.9 ps    205.8 ps    32.4 ps   12.0 / 15.5 ps               8.8 ps
   FF      243.0 ps     58.3 ps    173.0 ps    27.7 ps   12.9 / 14.3 ps               9.3 ps
   TRUNK PASS at each corner

   SLEWS FAIL typical func: 93 of 21548 clock-tree pins over 60.0 ps; worst 126.9 ps at clock_leaf_split_80/A
   (shift 94, FF 95 and 96, SS 43 and 44 over 87.6 ps); 52 buffer inputs, 41 gate clock pins, the fab root mux's
   scan_clk input in shift (107.9 ps); registers 45.8 ps and SRAM pins 21.5 ps at worst

The latest core sink is in the always-on south group (on_south, 318.9 to 339.1 ps), which one group pad of about 24 ps
took past the others; the tree stage had it at 332.4 ps. The earliest are the transmit column's groups, whose spines
the router laid on the wide M6 and M7 wires, faster than the tree stage's M5 estimate (270.2 ps, 291.1 at the tree
stage). The ECO's early-leaf pads found no leaf under their floor (265.4 ps at SS on its own extraction) and placed
none. The slew misses are on wires that an upsized driver cannot mend: a leaf split's sibling buffer fed from its
leaf's input net up to 70 um away, gate copies under such buffers, and the scan clock's wire from the north edge to
the fab root mux.

===========================================  ==========================  ==========================
Figure                                       make_signoff_026a4ba (1.0)  this run
===========================================  ==========================  ==========================
sign-off verdict                             PASS, 28 passed             FAIL, 27 passed (drc)
core insertion SS / TT / FF                  398.7 / 328.6 / 292.7 ps    339.1 / 274.1 / 243.0 ps
core skew SS / TT / FF                       109.0 / 99.0 / 93.5 ps      68.9 / 58.9 / 58.3 ps
latest at SS: tx, rx, reorder, merge, on     348.9, 359.3, 370.7,        318.6, 313.1, 314.3,
                                             376.4, 398.7 ps             330.0, 339.1 ps
skew at SS: tx, rx, reorder, merge, on       43.2, 41.5, 46.5, 86.7,     48.4, 36.5, 36.0, 51.6,
                                             94.5 ps                     64.1 ps
fab insertion and skew SS                    287.2 and 74.4 ps           268.6 and 41.2 ps
fab insertion and skew TT / FF               229.8 and 67.8 / 199.5 and  205.8 and 32.4 / 173.0 and
                                             65.2 ps                     27.7 ps
core port registers from the mean SS/TT/FF   28.6 / 32.1 / 35.6 ps       20.1 / 12.0 / 12.9 ps
fab port registers from the mean SS          23.3 ps                     18.2 ps
gate clock-pin arrivals, spread at SS        0.9 ps (5 gates)            8.7 ps (29 gates)
clock-tree pins over 60 ps at TT             293 (shift), 292 (func)     94 (shift), 93 (func)
setup, func SS                               +16.5 ps                    +32.3 ps
hold, worst                                  +2.2 ps (FF)                +2.8 ps (shift FF)
hold buffers, tree stage and ECO             10,736 and 1,206            8,414 and 1,964
hold buffers by class: macro, port,          2,569, 4,914, 1,316, 33,    2,441, 3,893, 1,096, 28,
scan branch, regions, crossing, functional   275, 2,835                  168, 2,752
cells (taps included), SLVT share            97,971, 6.96%               96,012, 6.55%
standard-cell area (own check), utilization  14,725.9 um2, 50.50%        14,674.8 um2, 50.41%
power, full load (sign-off, TT)              136.32 mW                   135.17 mW
idle against full load                       9.0% (10.089 of 112.565)    8.2% (9.143 of 111.400 mW)
static IR drop                               2.58%                       2.58%
global-route overflow                        1 gcell (M6)                0
DRC markers (default draw), vias             0, 931,069                  2 (V1.S.2), 918,310
wire length                                  868,673 um                  864,046 um
scan shift                                   22,899 bits, 0 mismatches   22,899 bits, 0 mismatches
four-state reset check                       0 of 420 samples            0 of 420 samples
===========================================  ==========================  ==========================

Hold buffers by class come from ``make hold-classes`` on each run's final database. The port class fell by 1,021 as
the port registers came nearer the mean; it stays the largest, since an input's minimum delay of 0 ps at the mean
leaves every input path a register's hold time plus the margin to cover (rx_axis_tdata 1,318, m_axi_rdata 1,010,
cmd_data 726, ring_in_data 454 buffers).

Views trial: ``make views-trial NUM_CORES=4`` in the same clone at commit e58e578 (21:03 to 21:13), on the views
that this run wrote with the corrected Liberty models. TRIAL PASS in both modes at SS, TT and FF: the model reads no
data port more than 1.2 ps better than the netlist with its SPEF (hold at ring_out_data[31], SS), setup is
pessimistic at every data port (-0.5 to -0.9 ps at worst) and at the reset pins (-5.6 to -8.0 ps), and every input
edge is within the stated max_transition (51.4, 32.8 and 23.1 ps against 60, 40 and 30). The worst netlist port hold
is +2.3 ps (shift FF) and +2.7 ps (func FF), at ring_out_data[31].

Not a release: DRC fails, and the slews check is open. Release 1.0 stays the release. Not run on this database:
``signoff run --release``, and CI at the run's commit (CI passed on clean clones of commits 2cc15b3 and e58e578
with an empty HOME).

Files from this run: runs/make_signoff_b353bfe_layout.png (``make picture``; group tree roots named),
runs/trunk_report_make_signoff_b353bfe.txt (``make trunk-report``), runs/make_signoff_b353bfe_paths.txt (``make
path-excerpt``, the three worst setup and hold paths of each mode and corner with their stages), and the global-route
congestion summary below (flow/groute.tcl's log).

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1082302        342696           31.66%             0 /  0 /  0
   M3             1494895        455504           30.47%             0 /  0 /  0
   M4             1417893        357128           25.19%             0 /  0 /  0
   M5             1245977        115383            9.26%             0 /  0 /  0
   M6             1197633        212002           17.70%             0 /  0 /  0
   M7              930915          8035            0.86%             0 /  0 /  0
   Total          7369615       1490748           20.23%             0 /  0 /  0
