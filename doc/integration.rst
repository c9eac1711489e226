Erquy-DPE integration notes
===========================

Erquy-DPE is one hard block, ``erquy_dpe``, placed between the two ends of the controller's flash-to-buffer ring, with the RDMA transport to the north and the memory fabric router to the south. The controller has two copies, one per fabric port. These notes list what the chip level must provide. Port formats and behaviour are in the interface specification.

Figures name the run that made them. Run ``make_signoff_2b8a380`` is the last whole sign-off run, and its sign-off commit 2b8a380 is release 1.2. Its final database is the one that the views, the trunk report and the ring pin table below were read from. Its sign-off passed: SIGNOFF PASS with 28 groups (runs/release_1.2.rst gives the release run). The worst setup slack is +39.2 ps (func, SS) and the worst hold slack +2.5 ps (func, FF). Release 1.1 is commit 855f394, run ``make_signoff_855f394``, and release 1.0 commit 026a4ba, run ``make_signoff_026a4ba``, on the same outline and pins, with other clock trees; where a figure below is an earlier release's, it says so.

Release 1.3 will be functional ECO 1 on release 1.2's routed database, and is not signed off yet (runs/eco1_trials.rst). It changes the CSR map only: ICRC_ERRORS (0x10) counts result-3 packets whose ``tkeep`` is good, and TKEEP_ERRORS (0x30, word 12) counts those with a bad ``tkeep`` (interface specification, CSR slave). Pins, pin order, outline and abstract stay those of release 1.2, which the ECO's configuration holds frozen; firmware written for release 1.2 reads 0x30 as zero there and finds every result-3 packet in ICRC_ERRORS. The figures below are release 1.2's until release 1.3 is signed off.

Older figures come from run ``make_signoff_f216b99``, the whole sign-off run on the earlier outline of 323.406 x 162.81 um, and from run ``eco_enable_routed``, an ECO trial on its routed database with the same outline and pins. The views trial read the views of run eco_enable_routed into a small top (run ``views_trial``) and read those of run make_signoff_026a4ba again on the fixed outline (run ``views_trial_026a4ba``). Run ``views_trial_model_fix`` rebuilt the Liberty models of that database with the causes of their optimism fixed and read them into the same top, and run ``views_trial_026a4ba_check`` timed release 1.0's models by the same check. Run ``views_trial_855f394`` read the views of release 1.1 into the same top, and run ``views_trial_2b8a380`` those of release 1.2.

Placement
---------

Outline
~~~~~~~

The outline is fixed at RTL freeze. The flow builds it, and run make_signoff_2b8a380 routed the block in it at 50.2% utilization (release 1.1: 50.4%, release 1.0: 50.5%), with a 2:1 aspect. The earlier outline is given for comparison only.

==============  ==================================  ==================================
                Fixed, run make_signoff_2b8a380     Earlier, run make_signoff_f216b99
==============  ==================================  ==================================
die             335.988 x 169.02 um                 323.406 x 162.81 um
die area        56,788.7 um2                        52,653.7 um2
core            333.828 x 166.86 um                 321.246 x 160.65 um
core margin     1.08 um on every side               1.08 um on every side
utilization     50.2%                               54.0%
==============  ==================================  ==================================

The abstract of run make_signoff_2b8a380 has the fixed outline, ``SIZE 335.988 BY 169.02``, as releases 1.0 and 1.1 had. Every view that ``make views`` wrote from that run's final database belongs to this outline, and the views trial below read them (run views_trial_2b8a380).

Layers and pins
~~~~~~~~~~~~~~~

========  =======================================  =========================================
Layer     In the block                             In the abstract
========  =======================================  =========================================
M1 to M7  signals and clocks; routing stops at M7  obstruction over the whole outline
M8        supply straps                            obstruction over the whole outline
M9        VDD and VSS straps, 1.6 um wide          supply pins, 31 straps each; no obstruction
M4, M6    also the ring pins, west and east        pins, 0.024 um (M4) or 0.032 um (M6) wide
M5        also the north and south pins            pins, 0.024 um wide
========  =======================================  =========================================

The table describes the abstract of run make_signoff_2b8a380. Every signal pin reaches 0.240 um into the outline from its edge. The M9 straps run the full height of the core, in VDD and VSS pairs every 10.8 um, so the top's M9 grid lands on them directly. The abstract used to block M9 over the whole outline, which hid these pins from a top router (run views_trial); it now leaves M9 open (runs make_signoff_234d5bd and make_signoff_026a4ba).

================  ======  ==================================================================
Interface         Edge    Placement
================  ======  ==================================================================
tx_axis           north   west part, above the transmit column
cmd, cpl          north   centre, with core_clk, scan_clk, core_rst_n, scan_mode and scan_en
rx_axis           north   east part, above the receive check
m_axi AR and R    south   west part, beside the transmit register files
csr_h*            south   centre, with fab_clk and fab_rst_n
m_axi AW, W, B    south   east part, beside the receive register files
ring_in           west    south band, bit 0 at the south
ring_out          east    south band, at the same y as ring_in, bit for bit
scan_in/out 5:0   north   core chains
scan_in/out 7:6   south   fab chains
================  ======  ==================================================================

Keep-outs
~~~~~~~~~

- The top places no cell and draws no wire inside the outline on M1 to M8. The abstract blocks those layers whole.
- The chip may cross the block on M9 only with its supply grid. The abstract leaves M9 open between the straps, so the top's own routing rules must keep signals off it.
- The block keeps its cells inside the core, 1.08 um from the outline. How close the top's rows may come to the outline follows the top's rules; we have not run the top's DRC against the abstract.
- The north and south edges carry 1,683 pins on M5, and the ring edges 529 each (runs make_signoff_026a4ba, make_signoff_855f394 and make_signoff_2b8a380). The top needs room outside these edges to reach them; the ring needs none where its neighbours abut.

Ring abutment
~~~~~~~~~~~~~

The ring crosses the block from west to east. Each bit enters on the west edge at the same height, on the same layer and with the same width as it leaves on the east edge. The pins alternate M4 and M6, 0.064 um apart on average, from bit 0 at 3.036 um above the die's south edge to the valid bit at 36.828 um (run make_signoff_026a4ba). A neighbour that abuts either edge puts its own ring pins at those heights, layers and widths, so that each bit's wire has no jog.

``make ring-pin-table`` writes the table from the final database and fails where a bit leaves at another height, layer or width than it enters. The table of run make_signoff_026a4ba is runs/ring_pins_make_signoff_026a4ba.csv; the tables of runs make_signoff_855f394 and make_signoff_2b8a380 are the same line for line, but for the first line, which names the database it was read from. All 529 bits pass, and every height equals the floorplan's input table, flow/ring_pins.csv. The heights, layers and widths are those of the earlier outline (run eco_enable_routed), since they do not depend on the outline. Only the east pins moved, with the die's width.

Clocks
------

==========  ==========  ==============================================================
Clock       Frequency   Source and notes
==========  ==========  ==============================================================
core_clk    1.0 GHz     the port PLL; enters at the north centre
fab_clk     1.1 GHz     the memory fabric PLL; asynchronous to core_clk; south centre
scan_clk    100 MHz     the scan controller; used only when scan_mode is 1
==========  ==========  ==============================================================

- core_clk and fab_clk have no phase relation. Every crossing inside the block is a synchronizer, a Gray-coded FIFO pointer or a held-data handshake, and the hand-off SDC bounds each one with ``set_max_delay -ignore_clock_latency`` and no hold check.
- The ring ports are on fab_clk, so the ring's neighbours must be clocked by the same fab_clk tree with the same insertion as this block's ring registers (given in the trunk report below).
- scan_mode is static: it changes only while both functional clocks are stopped. scan_en is timed on scan_clk.

Root muxes and modes
~~~~~~~~~~~~~~~~~~~~

Each domain has a root mux, an AO22 cell (``u_clock_ctrl.u_mux_core`` and ``u_clock_ctrl.u_mux_fab``), which passes scan_clk when scan_mode is 1. The scan_clk pin stands beside core_clk at the north edge, and one buffer in the hub drives both muxes. Behind the core mux, one hub driver drives the hub net, where the four regional gates, the always-on gate and their copies share a net (30 gates in run make_signoff_2b8a380, 29 in release 1.1). Each copy shares its original's enable and feeds one group of its region's registers. Every register and SRAM clock pin sits below a clock gate; those that no enable gates hang on leaf gates (``clock_leaf_gate_*``) whose enable is tied high. The fab domain has no regional gate.

=======  =========  =======  ===================================  ============================
Mode     scan_mode  scan_en  Clocks                               Views
=======  =========  =======  ===================================  ============================
func     0          0        core_clk and fab_clk                 erquy_dpe_func.sdc, _func_*.lib
shift    1          1        scan_clk through both root muxes     erquy_dpe_shift.sdc, _shift_*.lib
=======  =========  =======  ===================================  ============================

Insertion delay
~~~~~~~~~~~~~~~

The top balances its registers that talk to the block to each domain's mean arrival. ``make trunk-report`` writes a hand-off file per corner, checks/trunk/<corner>.report, with each region's gate and tap arrivals, its sinks' earliest, latest and mean arrival, and the port registers against their domain's mean; runs/trunk_report_make_signoff_2b8a380.txt holds an excerpt. Arrivals are the latest rising edge, in ps after the edge at the driver of the clock pin (a BUFx2 in the block's environment), with the block's derates and extracted wires, in functional mode (run make_signoff_2b8a380).

======  ======  ========  ======  =====  ======  ========  ======  =====
Corner  core    earliest  latest  skew   fab     earliest  latest  skew
        mean                             mean
======  ======  ========  ======  =====  ======  ========  ======  =====
SS      292.2   269.5     314.6   45.1   239.8   226.4     261.3   34.9
TT      228.6   210.9     245.0   34.1   184.0   172.8     202.6   29.8
FF      196.3   179.1     211.8   32.7   154.9   145.1     172.3   27.3
======  ======  ========  ======  =====  ======  ========  ======  =====

Both domains meet the 350 ps limit on insertion and the 80 ps limit on skew at every corner (run make_signoff_2b8a380; release 1.1 had 339.1 and 68.9 ps in the core domain at SS). Release 1.0 missed both in the core domain at SS (398.7 and 109.0 ps, run make_signoff_026a4ba). The clock pins of the 30 core gates and gate copies on the hub net lie within 8.2 ps of each other at SS, 8.2 at TT and 8.8 at FF, against the 20 ps bound.

The port budgets count from the domain's mean. The port registers stand against it as follows (run make_signoff_2b8a380):

============  =======  ==========  ================  ================  ================
Interface     Domain   Registers   SS (ps)           TT (ps)           FF (ps)
============  =======  ==========  ================  ================  ================
tx_axis       core     288         -9.9 to +16.4     -7.9 to +12.3     -6.5 to +10.3
rx_axis       core     312         -5.5 to +7.1      -4.6 to +4.8      -4.7 to +3.7
cmd           core     130         -9.9 to +21.0     -8.3 to +15.1     -7.3 to +11.8
cpl           core     107         -3.7 to +3.4      -4.0 to +2.1      -4.2 to +1.5
m_axi read    fab      301         -9.8 to +11.1     -8.3 to +9.0      -7.6 to +8.0
m_axi write   fab      304         -9.8 to +10.3     -8.4 to +11.0     -7.7 to +11.3
csr           fab      50          -1.6 to +10.2     -3.6 to +7.7      -5.3 to +6.4
ring          fab      1,058       -13.4 to +16.2    -11.1 to +15.5    -9.9 to +15.0
============  =======  ==========  ================  ================  ================

The plan bounds them at 25 ps. Every port register stays within it at every corner: the core's within 21.0 ps of their mean (cmd at SS) and the fab's within 16.2 ps (ring at SS) (run make_signoff_2b8a380; release 1.1: 20.3 and 18.3 ps). In release 1.0 the tx_axis registers missed it, up to 28.6 ps after the core mean at SS and 35.6 ps at FF (run make_signoff_026a4ba). Sign-off's own port-skew items, with their bounds of 50 ps (core_clk) and 45.45 ps (fab_clk), pass at every corner.

In shift mode the views trial measured the mean arrival of scan_clk at the registers below each root mux, midway between early and late and from the pin itself: 276.5 ps (core) and 235.7 ps (fab) at SS, 217.6 and 186.1 ps at TT, 187.6 and 160.1 ps at FF (run views_trial_2b8a380; release 1.1 had 282.0 and 259.4 ps at SS, release 1.0 316.1 and 254.0 ps). The tester's side balances to these.

Resets
------

- core_rst_n and fab_rst_n are asynchronous, active low, and independent. Each must stay low for at least 16 cycles of core_clk and 16 cycles of fab_clk (16 ns), and both clocks must run during the reset, because the block resets synchronously. Each domain leaves reset three of its own cycles after its pin rises.
- fab_rst_n is the memory fabric's AXI reset. It must be the same reset as the fabric interconnect's port to this block, because a reset of the master alone would leave write beats owed to the interconnect (AXI4 requires master and interconnect to reset together). Outstanding transactions are void after it.
- core_rst_n must be shared with the command issuer of the RDMA transport, because commands in flight are dropped without completion.

While a domain is in reset, no port that it serves accepts a transfer. The interface specification gives each reset's full behaviour; in short:

================  ====================================================================================
Reset             What it does
================  ====================================================================================
core alone        drops every command and packet in flight without completion and returns the head to
                  0; the memory side keeps running, discarding read data until the outstanding bursts
                  return and finishing started write bursts with wstrb at zero; cmd_ready stays 0 until
                  both masters have drained and the crossing FIFOs are empty
fab alone         voids outstanding memory transactions and returns the fab domain's CSRs to their reset
                  values (the counters keep theirs); every open command is aborted and completes with
                  status 3, a transmit command after one cut-off beat; cmd_ready and rx_axis_tready stay
                  0 until both crossing FIFOs are cleared
both              both domains return to their reset state, and no earlier command completes
================  ====================================================================================

Each reset pin is timed only to the first stage of its synchronizer: one period of its clock (1,000 ps for core_rst_n, 909 ps for fab_rst_n) in functional mode, 10,000 ps in shift, with no hold check.

Timing views
------------

``make views`` writes every view from the final database; ``make views-trial`` then reads them into a small top.

===================================  ========================================================================
View                                 Serves
===================================  ========================================================================
erquy_dpe_func_ss.lib, _tt, _ff      functional mode at SS, TT and FF; north ports and chains 0 to 5 on
                                     core_clk, south ports, ring and chains 6 and 7 on fab_clk
erquy_dpe_shift_ss.lib, _tt, _ff     shift mode at SS, TT and FF; every port on scan_clk
erquy_dpe.v, erquy_dpe_physical.v    the netlist without physical-only cells, and with them (taps, fill,
                                     decap) and the supply connections
erquy_dpe.spef                       the one RC corner of the kit's extraction rules, for SS, TT and FF alike
erquy_dpe_func.sdc, _shift.sdc       the block's own constraints per mode, each exception under its reason
erquy_dpe.lef, erquy_dpe.gds         the abstract and the layout
===================================  ========================================================================

- The kit's extraction rules hold one RC corner, so there is one SPEF. The slow and fast corners differ in their cells only.
- The Liberty models are written without the block's input drivers, since the top counts its own. Their arcs carry the block's derates, and a top that derates every cell must leave the model's instance out.
- Each output has two arcs from its clock, the late clock-to-output arrival and the early one. The early arc has a ``when`` on the clock pin, so that OpenSTA keeps both.
- Each data input and reset pin states a max_transition of 60 ps at SS, 40 at TT and 30 at FF. Its setup arc holds for an edge up to that slew, and a top that drives it slower must time the port on the netlist.
- 114 ports have no arc in either mode: 70 outputs that tie cells drive through a buffer, and 44 unused inputs with no net (csr_hwdata 31:2, csr_haddr 1:0, csr_htrans 0, rx_axis_tuser 31:21). scan_mode and scan_en are constants in both modes and have none either (runs views_trial and views_trial_026a4ba).

Exceptions
~~~~~~~~~~

The hand-off SDCs carry each exception under the comment that gives its reason in constraints/. Each enable that is held at 1 takes one set_logic_dc: in both modes the 214 ENA pins of the always-on gate, its copies and the leaf gates, and in shift also the test enable pin of every clock gate (2,116). That makes 2,334 exception commands in shift against 223 in func (run make_signoff_2b8a380; release 1.1 had 2,332 and 222, release 1.0 1,886 and 10, before the leaf gates and gate copies).

=================================================  ======  ===========================================================
Exception                                          Mode    Reason
=================================================  ======  ===========================================================
set_case_analysis 0 on scan_mode and scan_en       func    the root muxes pass core_clk and fab_clk; the clock gates
                                                           follow their enables
set_case_analysis 1 on scan_mode and scan_en       shift   scan_clk passes both root muxes; every scan flop takes its
                                                           scan input and every clock gate stays open
set_max_delay 909 -ignore_clock_latency,           func    pointers, handshakes and reset flags cross only into
core_clk to fab_clk                                        synchronizers; one period of the capturing clock bounds
                                                           their skew, so a pointer code never changes twice in flight
set_max_delay 1000 -ignore_clock_latency,          func    the same bound from the fab side, at one core_clk period
fab_clk to core_clk
set_false_path -hold between core_clk and fab_clk  func    the two clocks have no phase relation
set_max_delay 1000 / 909 -ignore_clock_latency     func    each reset pin reaches only the first stage of its
from core_rst_n / fab_rst_n                                synchronizer; one period of its clock bounds the wire
set_max_delay 10000 -ignore_clock_latency          shift   one shift period bounds each reset pin's wire to the first
from both reset pins                                       stage of its synchronizer
set_false_path -hold from both reset pins          both    a reset pin has no clock, so it has no hold relation with
                                                           its synchronizer
set_logic_dc on the enables of the always-on gate  both    OpenSTA passes no rising edge through a clock gate whose
and its copies and of the leaf gates, and (shift)          enable is held at 1; declaring it unknown keeps the branch
on every clock gate's test enable                          clocked
=================================================  ======  ===========================================================

Each reset pin is referred to its own clock (to scan_clk in shift) with an input delay of 0, only so that its bound has a start.

Model against netlist
~~~~~~~~~~~~~~~~~~~~~

A small top registers every port of the block on its domain's clock, arriving at the block's mean, and times the ports once from the Liberty model and once from the netlist with its SPEF. ``make views-trial`` fails where the model reads any data port or reset pin more than 5 ps better than the netlist, or where a top register's edge at an input is slower than the model's max_transition.

The models that ``make views`` wrote for release 1.0 were optimistic, and the check fails on them (run views_trial_026a4ba_check, the same figures as run views_trial_026a4ba). We traced five causes in the model builder, write_timing_model:

- It sets the SDC's derates aside while it times the block, so its arcs carried neither the 5% OCV nor the memories' 10%. Models written with the SDC's derates, with none, and with 0.5 early and 2.0 late are identical.
- A clock-to-output arc holds only the late arrival, which a top's hold check reads as the early one.
- It times every input from an ideal edge, and a check arc is one number, which cannot follow the slew at the pin.
- It takes the capture clock's latency off a reset pin's arc, though the block's bound on that pin ignores latency.
- Its clock-to-output tables count the top's load in place of the block's own wire to the pin.

The fix is in the Liberty rule of ``make views``. Each port is timed in the model's session with the block's constraints, and flow/timing_model_arcs.py moves each arc onto those figures. Outputs gain the early clock-to-output arc, and a reset pin's arc becomes its data delay and the synchronizer's setup time. Clock reconvergence does not enter, since the top's registers take their clocks from ports of their own, and the port paths we reported read 0.00 ps of it in both views.

The input slew is the one part that write_timing_model cannot express, so it takes a guard band from the trial. The top's x1 launch registers gave edges of up to 56.1 ps at SS, 35.7 at TT and 25.1 at FF at the block's inputs (rx_axis_tdata[201], run views_trial_model_fix). We time the setup side of every data input and reset pin at these edges rounded up to the next 5 ps, that is 60, 40 and 30 ps, and state them as max_transition. Hold keeps the ideal edge, which gives the shortest data path. The guard band costs up to 11.1 ps of setup at an input at SS, and 8.0 ps at the reset pins.

Worst optimism at any port, the model's slack less the netlist's, in ps. A negative figure means the model is pessimistic at every port (runs views_trial_026a4ba_check and views_trial_model_fix):

======  ======  ===============  ===============  ===============
Mode    Corner  Setup, data      Hold, data       Reset pins
                before / after   before / after   before / after
======  ======  ===============  ===============  ===============
func    SS      +43.8 / -0.9     +75.2 / +2.2     +317.3 / -8.0
func    TT      +31.1 / -0.7     +57.8 / +1.5     +253.6 / -7.5
func    FF      +22.7 / -0.5     +49.2 / +1.2     +220.1 / -5.6
shift   SS      +44.7 / -0.9     +75.5 / +2.2     +333.6 / -8.0
shift   TT      +31.7 / -0.7     +58.0 / +1.5     +265.9 / -7.5
shift   FF      +23.2 / -0.5     +49.2 / +1.2     +230.4 / -5.6
======  ======  ===============  ===============  ===============

On release 1.2's views (run views_trial_2b8a380) the trial passes in both modes at SS, TT and FF: the largest optimism is 1.0 ps on hold at ring_out_data[343] at SS, setup reads 0.5 to 0.9 ps pessimistic at the worst data port and 5.5 to 7.9 ps at the reset pins, and the top's edges at the inputs reach 53.7, 34.2 and 24.1 ps against the stated 60, 40 and 30. On release 1.1's views (run views_trial_855f394) the largest optimism was 1.2 ps, on hold at ring_out_data[31] at SS. On release 1.0's rebuilt models the largest optimism left was 2.2 ps on hold at m_axi_wdata[92] at SS, inside the 5 ps bound. As far as this top shows, a top whose edges at the block's inputs stay within the model's max_transition reads the ports from the model within 5 ps of the netlist. The trial's top has no wires and no clock tree of its own. The worst port slack from the netlist is +472.2 ps setup in func at SS and +6.6 ps hold in shift at FF (+7.0 ps in func, at ring_out_data[343]), where the top's capture register stands at the block's mean arrival (run views_trial_2b8a380; release 1.1: +480.6 and +2.4 ps, run views_trial_855f394; release 1.0: +465.5 and +0.3 ps, run views_trial_026a4ba).

Power
-----

The block's supplies are the M9 straps of its mesh, on which the chip's M9 grid lands. M8 over the block holds the block's own straps, and its signals stay on M1 to M7.

======================  ===================================================================  ====================
Figure                  Value                                                                Run
======================  ===================================================================  ====================
static IR drop, VDD     2.58% (18.1 mV, at a receive register file) against the 3% limit     make_signoff_2b8a380
static IR drop, VSS     2.16% (15.1 mV, at a transmit register file)                         make_signoff_2b8a380
power at full load      135.63 mW at TT in functional mode (macros 91.0 mW, clock 19.6 mW)   make_signoff_2b8a380
idle against full load  10.126 mW against 111.637 mW, 9.1% (release 1.1: 8.2%)               make_signoff_2b8a380
======================  ===================================================================  ====================

- The IR drop is static, with ideal supplies at the M9 pins, at the workload's power.
- The full-load figure takes its activity from the sign-off workload test (seed 1, 4,236.5 ns at the signed-off periods), simulated without cell delays, so glitch power is left out.
- The idle figure comes from the same workload run: its full-load and idle windows give every register's activity, which the typical corner turns into power on the final database. It was measured on the final database of run make_signoff_2b8a380.

Estimates and what was not run
------------------------------

- The SRAMs and register files (fakeram7_256x256, fakeram7_128x64, fakeregfile_64x64) have typical views only. Their delays carry 10% each way in every mode and corner, and their power is only what their Liberty and the per-macro figures in the sign-off limits state, so the power and IR figures are estimates.
- One RC corner serves SS, TT and FF.
- The Liberty models assume an ideal edge at the block's clock pins and state no limit there. Their min_clock_tree_path and max_clock_tree_path arcs are as write_timing_model writes them, without derates, and the views trial does not read them (run views_trial_model_fix).
- The slew bound on every clock-tree pin holds at SS, TT and FF in both modes (run make_signoff_2b8a380; release 1.1 had 93 pins over 60 ps at TT). It holds with little room: at TT two leaf-split buffers' inputs read 59.0 ps and the hub gates' clock pins 56.5 ps against 60, so a top that loads or reroutes nothing inside the block keeps them, and any later ECO inside the block must read them again.
- Not run: any placement, routing or DRC of a top against the abstract; dynamic IR drop, electromigration and crosstalk; a scan capture mode with scan_en changing, which the constraints do not define.
