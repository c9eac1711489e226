Erquy-DPE design review
=======================

The plan was reviewed by reading, against the requirements, before any RTL was written, and a second reading of the plan added cases S1 to S5. Each row gives the failing case, its severity, the fix now in the plan or the specification, and the test or run that covers it. Bench runs are named by their plusargs (``test=errors``); assertions by their label in the RTL. A cover marked *planned* has no test that has run yet.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 60 um ring band and the 84 um banks left 6 um above the macro row in a 150 um core, and the units side by side needed 321 of 300 um.
     - serious
     - South band sized from its contents to 40 um; a 22 um north strip, 60 um transmit column and 66 um east column; the floorplan script derives the bands and asserts both sums.
     - floorplan script assertions; the floorplan check in CI; global-route overflow (planned)
   * - R2
     - Enables from synchronized pointers alone never woke receive (a stream crosses no clock) and closed transmit with the last ICRC beat inside.
     - serious
     - Enable is wake OR busy OR reset; wake terms are always-on flags; busy is the OR of the region's valid flops.
     - ``test=gating``; assertion that a stopped region holds no valid flop
   * - R3
     - A ready register captured on the last edge before the gate closed stayed high, and a beat offered later was lost.
     - serious
     - Port stages are always-on; a handshake into a gated region counts only while its enable register is 1.
     - ``test=gating``; ``test=backpressure``
   * - R4
     - Fragment entries written by the receive check into the merge-clocked SRAM were lost while merge was gated.
     - serious
     - Each SRAM and queue has one gate; the region that writes it holds it open (receive opens reorder and merge).
     - ``test=gating`` (drop packet 0, send 1 to 4, idle, resend 0); SRAM wrapper access assertions
   * - R5
     - A synchronous reset never reached a gated region, which restarted with stale state or stayed X at power-up.
     - serious
     - The synchronized reset forces every enable open; the reset's minimum length counts synchronizer, enable register and latch.
     - ``test=core_reset``; the four-state simulation (planned)
   * - R6
     - A duplicate or out-of-window packet streamed over a valid slot before its ICRC was known.
     - serious
     - Accept at the first beat from PSN, scoreboard and window; fragment entries and valid bit only after the ICRC passes.
     - ``test=errors``; ``test=window``; packet model in Murphi
   * - R7
     - A fab reset at beat 5 of a write left 123 beats owed to an interconnect that was not reset.
     - serious
     - fab_rst_n is the fabric's AXI reset, shared with the interconnect; the engine aborts open commands.
     - ``test=fab_reset``; integration notes, section Resets
   * - R8
     - After a core reset alone, stale read data entered the next command with a valid guard and ICRC.
     - serious
     - The read master discards R beats until nothing is outstanding; the write master finishes bursts with zero strobes; cmd_ready waits for both.
     - ``test=core_reset`` (100 ns read latency, reset at each cycle of a burst, command in the first cycle after)
   * - R9
     - A context freed at the block verdict took a new command before the old command's last write response.
     - serious
     - Two completion kinds: the verdict keeps its 7-cycle limit; the command completion follows the last write response and frees the context.
     - ``test=commands`` (SLVERR on the last burst with 200 ns B latency); the verdict-latency assertion in dpe_merge, in every run
   * - R10
     - Registers inside the 80 ps skew limit could sit 51.5 ps from the mean, beyond sign-off's 50 ps at port registers.
     - serious
     - Skew target 60 ps per domain; port registers within 25 ps of the mean.
     - trunk report and sign-off clocks check (planned, after the tree)
   * - R11
     - Root buffer, mux, trunk and hub took 100 ps, so 250 ps below them with derate gave 367 ps against 350.
     - serious
     - Budget of 100 ps to the gates and 230 below; SLVT clock buffers; upper-layer clock wire RC.
     - trunk report after the tree (planned)
   * - R12
     - With scan_en held at 1 the flow saw no clock through the gates and repaired no shift-mode hold.
     - serious
     - The flow's SDC leaves scan_mode and scan_en free; only the sign-off SDCs set case analysis.
     - ``check_setup`` in the flow's repair stage; sign-off shift hold at FF (planned)
   * - R13
     - The last beat of packet 31 of a 32 KiB transfer closes block 62 and opens block 63.
     - minor
     - Fragment entries wait in flops and go into the SRAM one a cycle.
     - ``test=reorder`` (32 KiB receive); assertion of one fragment SRAM access a cycle
   * - R14
     - About 9,000 hold buffers on the macro inputs were not in the floorplan.
     - minor
     - 16 um pin channels; hold buffers counted; SRAM clock pins on the register tree.
     - hold-buffer count in the run table (planned)
   * - R15
     - The kit's macro models OR new data into old, and the register file model has one clock.
     - minor
     - Our own models with the Liberty pins and overwrite semantics.
     - every bench run elaborates them; a row written twice reads the second value
   * - R16
     - A read error crossing in its own FIFO could mark the wrong block.
     - minor
     - Superseded by S2: the error bit travels with its word.
     - ``test=errors`` (SLVERR on one beat of a transmit read)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A corrupt copy of packet 40, one cycle behind a good copy, found the slot free because the valid bit is set only after the ICRC, and overwrote it while it retired.
     - serious
     - The slot is reserved at the first beat of an accepted packet and released only on an ICRC failure or after retirement.
     - ``test=errors`` (back-to-back duplicate with a payload error); slot write assertion in the receive check
   * - S2
     - With separate synchronizers, a read error could reach transmit a cycle after its word, and the block left with a good guard over bad data.
     - serious
     - One error bit a word in a flop array of the transmit FIFO, written and read with the data pointers; the status queue carries errors only to the command's status.
     - ``test=errors`` (SLVERR on one read beat)
   * - S3
     - A fab reset while merge and transmit were gated left their FIFO pointers at 16, and the next 512-byte receive wrote stale data.
     - serious
     - The synchronized fab reset opens the transmit and merge gates until the core-side pointers are cleared.
     - ``test=fab_reset`` (regions gated after a one-block receive)
   * - S4
     - A receive context freed on abort let its late packets write into a new command of the same tag, or hang the head; a transmit packet cut off at beat 12 had no end.
     - serious
     - An aborted receive context is held until all its packets retire and are discarded; an aborted transmit command ends with a cut-off beat with tlast, an inverted ICRC and the error bit.
     - ``test=fab_reset``; packet model in Murphi
   * - S5
     - The transport was never told a packet was dropped, so a bad ICRC at the head stalled receive for good.
     - serious
     - Every packet gets a result on cpl (accepted, duplicate, out of window, bad packet, no command); the transport resends on all but the first two.
     - ``test=reorder`` (bad ICRC at the head, result 3, resend); ``test=errors``; packet model in Murphi

Protocol model findings
-----------------------

The Murphi models (described in the protocol models note) found these cases in the rules as first written. Each became a rule of the specification and a bench case.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - With the head moved at the start of the head packet's read, a packet 32 ahead found the slot still being read, was taken for a duplicate, acknowledged and lost.
     - serious
     - The head moves when the head packet's last row is read; such a packet gets result 2.
     - ``test=reorder``
   * - P2
     - A PSN 32,768 ahead of the head counts as already retired, is acknowledged and lost.
     - minor
     - The transport sends a PSN only while it is less than 32,736 past its oldest unacknowledged PSN (interface specification, Receive rules).
     - ``test=reorder`` (PSNs at head + 32,767 and head + 32,768)
   * - C1
     - A good copy right behind a bad one was decided while the bad one's ICRC result was still in flight, found the slot reserved and was lost as a duplicate.
     - serious
     - A first beat whose slot still waits for an earlier packet's outcome is held at the receive check's input until that outcome reaches the scoreboard.
     - ``test=copies`` (bad ICRC, bad ``tkeep`` and bad tails, each with its good copy 0 to 8 cycles behind)
   * - C2
     - A failed packet's row held in the write queue could land after its slot was released.
     - minor
     - The write queue writes in order, so a stale row always lands before the next owner's rows; a slot turns valid only when none of its rows are queued.
     - ``test=reorder`` (a bad one-beat tail sent 0 to 44 cycles after the head packet, then its good copy)
   * - C3, C4, C5
     - With retirement reads first, retirement could read a fragment entry still waiting in flops, and the flops overflowed behind one-beat command tails.
     - serious
     - Merge reads a packet's fragment entries and merges its guards before it takes the packet's first row, and the receive check stops its stream by credit before its entry flops could overflow.
     - ``test=reorder`` (three-fragment packets at the head, and one-beat tails right behind a three-fragment packet)

Layout findings
---------------

The full passes found these cases in the layout flow. Each fix is in the flow and its run records.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Copies of fine-grained gates made at the tree stage stayed on their originals' scan_en nets, which repair does not buffer, and 5 SE pins stood over Liberty's 320 ps after route.
     - serious
     - Every clock gate's SE pin hangs on a buffer tree of its own from the scan_en port.
     - signoff ``electrical``; run ``make_signoff_234d5bd``
   * - L2
     - The register files stood flush with the core edge in the ring pins' band and block M1 to M4, so the M4 ring bits had under a micron to climb, and the global route overflowed in 34 gcells there.
     - moderate
     - The register files stand 18 um inside each edge.
     - global-route overflow; run ``make_signoff_234d5bd``
   * - L3
     - Clock spines at twice the minimum width on M6 drew M6.W.3 markers (an even multiple of the minimum width).
     - serious
     - The spine rule takes three times the minimum width.
     - signoff ``drc``; run ``make_signoff_234d5bd``
   * - L4
     - Scan chains ordered by location alone crossed clock leaves at 72% of their hops, and those hops took 41% of the hold buffers.
     - moderate
     - Each chain is reordered leaf by leaf over the same flops before hold repair.
     - run ``restitch_trial``; the scan shift check
   * - L5
     - RVT clock gates and root mux took 91 and 41 ps at SS, and the ungated registers were padded up to the gated ones, so the core insertion came to 450 ps.
     - serious
     - SLVT gates sized to their registers and an SLVT root mux.
     - the trunk report; run ``make_signoff_234d5bd``
   * - L6
     - The tree builder left two leaf buffers 45 to 60 um from all their registers; upsized to BUFx16f, they still gave 78.3 and 60.3 ps of clock slew at TT after route, and sign-off's ``clocks`` stayed open.
     - serious
     - The ECO moves a leaf whose every sink lies over 25 um away to their centroid; a copy for far sinks alone was tried and broke hold (run ``eco_leaf_split``).
     - signoff ``clocks``; run ``make_signoff_026a4ba``

Clock structure review
----------------------

We worked the branch-group clock structure of the implementation plan (section Clocking) through concrete cases on the tree-stage databases of run ``cts_groups``, before and after hold repair, with the clock wires estimated on M5. A row of severity none records a case that we checked and found no fault in. A row marked open could not be checked at the tree stage.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L7
     - Gate copies and their enables. No fault found. All 24 copies stand on the hub net and share their original's enable net. The enable paths meet setup at SS by 437.9 to 488.1 ps, every latch captures at the same rising edge as its original, and the 29 gate clock pins lie within 2.9 ps at SS and 3.0 ps at FF.
     - none
     - None needed.
     - run ``cts_groups``; the trunk report
   * - L8
     - Scan shift through the root muxes and the copies. No fault found. With the held enables declared, scan_clk reaches all 17,938 register and macro clock pins through both root muxes, and no pin loses its clock in func. After hold repair all 2,115 clock gates, the leaf and SRAM gates among them, take their test enable from the scan_en tree, and shift hold reads +10.8 ps at SS and +8.0 ps at FF.
     - none
     - None needed.
     - run ``cts_groups``; sign-off shift, routed run pending
   * - L9
     - The views trial declares the leaf gates' enables by the pattern ``clock_leaf_gate_*``, but under the trial's top those gates are named ``u_dpe/clock_leaf_gate_N``, so the pattern matches none of them, as a two-level netlist linked the same way shows. With only the always-on gates declared, 1,363 register and 13 macro clock pins have no clock in func and in shift, among them 500 of the 2,550 port registers (``u_axi_rd.m_axi_arvalid`` for one).
     - serious
     - The trial matches ``*clock_leaf_gate_*``, as it matches ``*u_gate_on*`` (commit 49951f0).
     - run ``cts_groups``; the views trial, routed run pending
   * - L10
     - The hand-off SDC declares the enables of all 210 leaf gates unknown in both modes, but the integration notes (section Clocks) list only the always-on gate's enable and the test enables, and still put five gates on the hub net where there are now 29.
     - minor
     - The integration notes (Clocks, Root muxes and modes, and the exception table) name the leaf gates and the gate copies.
     - a functional SDC written as the views write it, run ``cts_groups``; the views, routed run pending
   * - L11
     - Leaf gates timed by the committed mode constraints alone. Not checked. OpenSTA with the functional constraints alone leaves 5,226 of 17,938 clock pins unclocked, and with the shift constraints alone all of them, while the held enables clock every pin. Whether sign-off's timer clocks them needs a sign-off run.
     - open
     - None yet.
     - signoff ``timing`` and ``clocks``, routed run pending
   * - L12
     - Port registers and crossings. No fault found. Port registers stand -12.9 to +19.2 ps from their domain's mean at SS and -10.2 to +14.6 ps at FF, and every synchronizer's first stage within 20.4 ps of its mean at SS. The crossings have no hold check and their bounds ignore clock latency, so the groups do not change them, and the worst crossing slack is +201.1 ps at SS.
     - none
     - None needed.
     - run ``cts_groups``; the trunk report
   * - L13
     - Reference registers of the flow's port budgets. No fault found. The flow's constraints choose each clock's reference register before they declare the held enables, so their mean leaves out the registers of the always-on and leaf gates. The chosen registers lie 1.9 to 7.4 ps from the mean of all registers at SS and FF, inside the 10 ps hold margin.
     - none
     - None needed while the offset stays inside the margin.
     - run ``cts_groups``, after hold repair
   * - L14
     - Budget at SS and FF. No fault found. Both stage columns of the plan's table match the database to 0.1 ps (farthest group 321.9 ps at a receive FIFO write clock, latest sink 332.4 ps at ``u_cmd_table.rdreq_valid``). Core skew is 41.3 ps at SS and 38.9 ps at FF, fab skew 33.5 and 22.9 ps, and after hold repair the latest core sink reads 330.3 ps at SS.
     - none
     - None needed.
     - run ``cts_groups``; the trunk report; sign-off, routed run pending
