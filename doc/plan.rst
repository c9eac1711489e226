Erquy-DPE implementation plan
=============================

Erquy-DPE is the data protection engine of one 200 Gb/s fabric port of an NVMe-over-fabrics storage controller. It is one flat block, ``erquy_dpe``, in ASAP7, with about 50,000 placed cells and 13 SRAM macros. The transmit path reads 512-byte blocks from memory, adds the T10 protection field and cuts the stream into 1 KiB packets with an ICRC. The receive path checks the ICRC, reorders packets in a 32 KiB buffer, merges partial guards per block, checks guard and tags, strips the protection field and writes the data to memory. The ports, formats and rules seen from outside are in the interface specification. This document derives the sizes, the units, the clocking and the floorplan.

Sizes and rates
---------------

We size everything from one 4 KiB transfer in each direction.

- A beat is 256 bits. At 1.0 GHz one direction moves 256 Gb/s, which is 200 Gb/s with 28% headroom for headers and protection.
- A 4 KiB transfer is 8 blocks, 8 x 520 = 4,160 protected bytes, 130 beats. On the fabric it is four 1,024-byte packets and one of 64 bytes. With the 4-byte ICRC packed after the payload, a full packet is 33 beats and the short one 3, so 135 beats.
- 4 KiB at 200 Gb/s takes 164 ns, so the budget is 160 core cycles a transfer in each direction, sustained, with both directions busy. Transmit spends 135 cycles on the stream and stalls its input once per four blocks for the realignment, so it keeps a margin of about 20 cycles. Receive takes 135 beats at the port, reads 130 rows at retirement and writes 128 data beats.
- Block and packet boundaries fall on 8-byte lanes (520 and 1,024 are multiples of 8), so every datapath works on four 64-bit lanes. Block ``k`` starts at lane ``65k``, which is lane ``k mod 4`` of its beat, so the transmit and merge paths shift by one lane a block. A protection field never straddles a packet, and a packet touches at most three blocks.

Reorder buffer and fragments
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The window is 32 packets, one slot of 1 KiB each, which is 32 KiB in four fakeram7_256x256 banks of 256 rows of 32 bytes.
- Row ``r`` of slot ``s`` is in bank ``(r + s) mod 4`` at address ``8s + r/4``. A write stream and a read stream each visit the banks in turn, so when they meet on a bank they meet on every later row too. Reads have priority, and the write is held for one cycle in a write queue. The held write then runs one bank behind the read, so the queue holds one entry in steady state; two entries cover the cycle in which a new write arrives while the held one waits.
- A packet touches at most three blocks, so it has at most three fragments. We keep four entries for each slot, 128 entries in the fakeram7_128x64. An entry holds the partial guard (16 bits), the fragment's data length in lanes (7 bits), the block index (15 bits) and first and last flags. The entries of a packet wait in flops and are written one a cycle after the ICRC passes, because the SRAM is single-port and retirement reads it too. One beat can close two fragments (the end of block 62 and the one-lane start of block 63 in packet 31 of a 32 KiB transfer), and four flops of entries wait for the SRAM (see below).
- The protocol models showed three rules of this pipeline that the first cut lacked. Fragment writes win the fragment SRAM, and a retirement row that needs an entry waits while entries are still in flops, because a read could otherwise fetch an entry not yet written, and the flops overflow when one-beat command tails arrive back to back. With writes first, the flops need one entry more than a packet has, so there are four. A packet that fails its ICRC drops its rows still held in the write queue when its slot is released, so no late row lands in the slot's next owner.
- The guard of a block that straddles two packets is merged at retirement: with CRC-16 starting from zero and no final XOR, ``guard(A || B) = A * x^(8|B|) mod P xor guard(B)``. The factor depends only on the length of ``B`` in lanes (1 to 64), so it comes from a table of 64 constants.

Crossings
~~~~~~~~~

- Each crossing FIFO has 64 entries of 256 bits in four fakeregfile_64x64. A read burst is one block of 16 beats and is issued only when 16 entries are free, so four bursts are outstanding at most. At the sustained 130 beats per 160 ns, 64 beats of credit cover a read round trip of 79 ns at the AXI port. The bench's workload uses 50 fab_clk cycles (45 ns). A memory with 100 ns of read latency limits transmit to 64 beats per 100 ns, which is 203 cycles per 4 KiB, and is outside the throughput target.
- The request and status queues hold four entries of flops, with Gray pointers, because they carry one entry a block or less.
- Every pointer crosses in two synchronizer flops. A word written on one side is visible on the other after three to four of the reader's cycles.

Commands
~~~~~~~~

A context lives from the command's acceptance to its completion. A receive context waits for the last write response, so its life is about the packets' arrival (160 ns a 4 KiB transfer), the retirement and crossing (about 30 ns) and the write-response latency. With 200 ns of write-response latency a 4 KiB receive lives about 400 ns, which is 2.5 transfers at full rate. A transmit context lives from the read request to its last packet, about 45 ns of read latency plus 160 ns, or 1.3 transfers. At full rate both directions together therefore need about four contexts, and NUM_CMDS must be at least that.

NUM_CMDS is the sizing parameter, between 8 and 32. At the first synthesis the cell count came out well above the planned 50,000 at every setting, so we set NUM_CMDS to 8, the setting nearest the plan, which still leaves four contexts for a transport that posts ahead:

==========  =====================  ==================================
NUM_CMDS    Generic cells (Yosys)  ASAP7 cells after synthesis
==========  =====================  ==================================
8           52,742                 69,993 standard cells; 80,608 placed (run ``rtl_repair_5``)
16          59,850                 76,473 (run ``rtl_place_1``)
32          77,496                 not synthesized
==========  =====================  ==================================

The excess over the plan comes from the 256-bit datapaths: about 19,000 flops, of which the ring holds 1,058, and each flop with only a QN output costs an inverter in ASAP7. The design is neither padded nor cut to meet the figure.

Resets
~~~~~~

Each reset pin passes through a two-flop synchronizer and a register in its own domain, so assertion and release both take three cycles. A regional gate needs the enable register (one cycle) and its latch (half a cycle) before the region sees an edge in reset, and the other domain needs two synchronizer cycles and one register to see the reset. The sum is about nine cycles of the slower clock; we specify 16 cycles of each clock (16 ns) to leave margin for the fab side's drain handshake, which continues after the pin rises.

Units
-----

================  ===============  ====================================================================
Module            Clock            Function
================  ===============  ====================================================================
dpe_cmd_table     always-on        accepts commands, holds NUM_CMDS contexts, issues read requests, makes command completions
dpe_tx_protect    transmit gate    CRC-16 guard per block, inserts the protection field, realigns by one lane a block
dpe_tx_segment    transmit gate    cuts 1 KiB packets, appends the ICRC, builds ``tkeep`` and ``tuser``
dpe_rx_check      receive gate     accept decision at the first beat, ICRC check, partial guard per fragment
dpe_reorder       reorder gate     32 slots in four banks, scoreboard, write queue, in-order retirement
dpe_merge         merge gate       fragment SRAM, guard merge, checks, strip, receive FIFO writes, block verdicts
dpe_port_tx/rx    always-on        registered port stages with skid buffers
dpe_port_cmd/cpl  always-on        command port, completion queue of three sources
dpe_axi_rd        fab_clk          AXI4 read bursts into the transmit FIFO
dpe_axi_wr        fab_clk          AXI4 write bursts from the receive FIFO
dpe_csr           fab_clk, core    AHB-Lite slave and the engine-side registers, joined by a handshake
dpe_cdc_fifo      both             64 x 256 crossing FIFO, Gray pointers
dpe_cdc_queue     both             4-entry flop crossing queue, Gray pointers
dpe_ring          fab_clk          two stages of the 528-bit ring
dpe_clock_ctrl    always-on        root muxes, regional gates and enables, reset synchronizers
================  ===============  ====================================================================

Kit cells and macros stand only in wrappers: dpe_sram_256x256, dpe_sram_128x64, dpe_regfile_64x64, dpe_clock_gate (ICGx2), dpe_clock_mux and dpe_sync. The kit's simulation models of the macros OR new data into old, and the register file's model has one clock where its LEF and Liberty have two, so the bench uses our own models with the Liberty pin names.

Seams between units
~~~~~~~~~~~~~~~~~~~

- The command table exports every context as flat vectors indexed by tag (open, receive, abort, checks, blocks, application tag, reference tag, first PSN, address). A context does not change while it is open, except for its abort bit, so the units read it without a handshake.
- Transmit descriptors go from the command table to dpe_tx_protect through a small FIFO in the always-on branch. Read requests, write requests and the two status queues cross in dpe_cdc_queue.
- dpe_tx_protect hands dpe_tx_segment a lane stream: four lanes a beat, fewer only at the command's last beat. dpe_rx_check writes rows into the reorder banks through dpe_reorder's write queue and hands it the packet's result at the last beat. dpe_reorder hands dpe_merge one row a cycle with the slot's metadata.
- The completion queue takes block verdicts first, then packet results, then command completions.
- A read error travels with its word as one flop bit per FIFO entry, written and read with the data's pointers, so the transmit path always sees it together with the word. The read status queue carries it to the command table only for the command's status.

Port stages
~~~~~~~~~~~

Data inputs are registered at the pin, with only buffers in front of their first flop, except the two named below. A ready cannot be registered without a skid buffer on the other side, and the AHB address phase must be sampled in the cycle in which it is valid, so the readies of the output stages and the AHB select reach their stage's enables through logic before the first register. The AXI master takes the valids that it samples as a sink together with its own ready in the same way. The table gives the logic gates from each input to its first registers on the routed database of run ``make_signoff_2b8a380``, on the deepest way of any bit, as ``make port-depth`` counts them. Buffers and inverters are counted apart from logic, and a way passes up to seven buffers, the hold buffers among them. Clocks, resets (each to its synchronizer through one inverter) and scan_mode and scan_en, which the functional mode holds at 0, are not in the table.

==========================================  ========  =====================  ==============================================================================
Inputs                                      To flops  To clock-gate enables  First registers
==========================================  ========  =====================  ==============================================================================
cmd_valid, cmd_data                         0                                pin registers of the command port
rx_axis_tvalid, tdata, tkeep, tlast, tuser  0                                pin registers of the receive port
m_axi_rdata, m_axi_rresp, m_axi_rlast       0                                beat registers of the read master
csr_haddr, csr_hwrite, csr_hsize            0                                address-phase registers
ring_in_data                                0                                first ring stage
scan_in                                     0                                first flop of each chain, at SI
ring_in_valid                               1         0                      stage1_valid, and the first stage's clock gates
m_axi_rvalid                                1         1                      beat_valid, and the beat registers' clock gates
m_axi_bvalid                                2                                the response flag (1), m_axi_bready (2)
m_axi_arready, m_axi_awready                2                                m_axi_arvalid, m_axi_awvalid
cpl_ready                                   2         2                      cpl_valid, the skid flag, the output and skid words
m_axi_wready                                2         2 and an inverter      m_axi_wvalid, the skid flag, the output and skid words
tx_axis_tready                              3         1 and an inverter      txs_ready (3), tx_axis_tvalid and the skid flag (2), the output and skid words
csr_hsel, csr_hready, csr_htrans[1]         3         1                      address-phase registers (1), state (2 and an inverter), csr_hreadyout (3)
m_axi_bresp                                 1                                response_resp
csr_hwdata[1:0]                             2                                request_data
==========================================  ========  =====================  ==============================================================================

The command and receive port stages load valid, payload and their own ready every cycle and apply the handshake a cycle later, in front of a two-entry skid buffer, so their valids pass no gate. The ring loads its first data stage under clock gates whose enable is ring_in_valid itself, and the one gate to stage1_valid is the fab reset. The read master takes m_axi_rvalid with m_axi_rready and the fab reset in one gate. The write master takes m_axi_bvalid into its response flag in one gate and into m_axi_bready in two, since bready falls in the cycle after each response. No input reaches an output without a register. The bits that the interface specification leaves ignored (csr_haddr[1:0], csr_htrans[0], csr_hwdata[31:2] and rx_axis_tuser[31:21]) drive nothing.

The readies of the output stages with skid buffers, cpl_ready and m_axi_wready, reach the valid and skid flags through two gates and the clock-gate enables of the output and skid words through one or two. m_axi_arready and m_axi_awready reach only the valid they lower, through two gates with the issue and the fab reset. The AHB select forms the access term with csr_hready and csr_htrans[1] in one gate, and that term is the enable of the address-phase registers. The select reaches the state register through two gates and an inverter, and csr_hreadyout through three, since the access takes priority over the state machine and the fab reset over both.

Four ports depart from the rule as built. csr_hwdata[1:0] and m_axi_bresp are data inputs that pass the load-enable muxes of request_data (two gates, loaded in the decode cycle) and response_resp (one gate, loaded while m_axi_bready is 1). Synthesis gates the clock only where four registers or more share an enable, and these registers have two bits each. tx_axis_tready reaches txs_ready, the stage's ready to the segmenter, through three gates, one more than cpl_ready in a stage of the same form. txs_ready is a flop of its own that equals the inverse of the skid flag except during reset and in the cycle after it, where dpe_port_cpl reads the inverse of its skid flag, and dpe_port_tx gives no reason for it. The AHB select, with csr_hready and csr_htrans[1], reaches csr_hreadyout through three gates where the comment in dpe_csr promises one, which is one deeper than the readies with no reason given.

Clocking
--------

core_clk enters at the north centre. A root mux selects scan_clk when scan_mode is 1, and one hub driver drives the hub net, where the four regional gates (transmit, receive, reorder, merge), the always-on gate (an ICG with its enable tied high) and their copies share one net. Their clock arrivals therefore match within the 20 ps target by construction. Each region's sinks are cut by place into groups, and each group hangs on its own copy of the region's gate. The copies of one gate share its enable register, so there are still four regional enables. From each copy a branch driver sends a repeated spine straight to the root of the group's tree at the group's centre, and every register sits one clock gate below that tree.

As built, the clock stages (flow/cts.tcl, flow/cts_pad.tcl and flow/cts_repair.tcl) do the following.

- One BUFx16f SLVT hub driver beside the root mux drives the hub net, and a BUFx16f beside each gate copy, and beside the fab root mux, drives its group's spine. scan_clk, whose pin stands beside core_clk's, reaches both root muxes through one buffer in the hub; its 140 um wire to the fab root mux carries the spine rule, without which the global router kept it on M4 and M5 and the mux's scan input read 100.4 ps at SS on the tree stage's global routes, against 39.3 ps with it (run ``cts_layers``). A hub driver for each region instead loaded the root mux with five buffers and brought the gates 17 ps later (run ``cts_groups``).
- The root muxes (AO22x2) and every clock gate are SLVT: the hub gates and their copies are ICGx4, and each fine-grained gate takes ICGx4, ICGx6p67DC or ICGx8DC for up to 8, 16 or 24 registers. With RVT cells the root mux took 41 ps at SS and one ICGx4 91 ps on the routed tree of run ``make_signoff_f216b99`` (run ``make_signoff_100c90c``).
- Every register is driven by a clock gate. A fine-grained gate's registers are cut at the median across the wider side of their box until each group has at most 16 registers within a span of 25 um; the gate moves to the centre of the first group and each other group gets a copy at its own centre (run ``cts_split``). Registers that no fine-grained gate drives are cut the same way, and each group gets a leaf gate of its own (ICGx4 to ICGx8DC by count) with its enable tied high by a TIEHI cell beside it. Each SRAM clock pin gets an ICGx8DC beside it, a copy of its fine-grained gate or a leaf gate; an ICGx4 took 75 ps to an SRAM pin. The tree builder then sees only gates, so that gated and ungated registers end at the same depth. Release 1.0 had a separate tree for the ungated registers, whose mean lay 32 to 89 ps below the gated one and was padded up to it.
- A region's sinks fall into the north strip (above 0.84 of the core height), the south band (below 0.28) and the middle west and east of the hub. A group of fewer than 100 registers joins the group whose centre is nearest. A group whose reach, from the hub to the centre of its box plus half the box's perimeter, is over 250 um, or that holds more than 2,000 registers, is cut at its median across the wider side while it keeps at least 100 registers a side, so that the spine, not the tree, covers the distance to the far corners. The size bound cuts only the always-on branch's north group (3,305 registers across the whole north strip), whose tree's upper levels had driven 8 to 12 loads over up to 224 um; in two halves, the clock-net pins over 80 ps at SS on the tree stage's global routes fell from 23 to 9 (run ``cts_slew_groups``). The largest group of each region stays on the region's gate, and each other group gets a copy on the hub net. The tree stage of run ``cts_groups`` has 29 core groups, 24 of them on copies.
- The tree builder grows each group's tree while the group's gate stands at the centre of its sinks' box, so that the tree's root is there and not at the hub, and the gate then goes back to the hub. The wire buffers that the builder's clock-net repair left on the hub net are taken off again. Each leaf buffer drives at most 6 gates (the builder clusters only nets of over 200 sinks, and ends its levels at 15 sinks unless a fanout limit is set). Release 1.0's builder took the gates for macros and clustered them 4 at a time within 168 um, which hung leaf buffers up to 90 um from their gates.
- The spine runs from the branch driver along the north strip and then down to the tree's root, with a BUFx16f every 100 um. With one every 150 um (release 1.1) the routed spine segments read up to 112 ps of slew at TT; at 100 um the clock-net pins over 87.6 ps on the tree stage's global routes fell from 74 to 17, and at 75 um the core's latest sink reached 358.4 ps (run ``cts_spine_repeat``). The spine nets, the root and its first level carry three times the minimum width (M6.W.3 bars even multiples) and twice the spacing on M6 and M7. Clock nets that reach no register, gate or SRAM clock pin (the spines and the trees' upper levels) are routed on M6 and M7 only, and the tree stage estimates them on M6; the leaf nets take the signal layers. Allowed M4 to M7, the router laid the spines on M4 and M5 in every run up to ``make_signoff_fd2acf9``, whose spine and root inputs then read up to 72.9 ps at TT; on that run's tree, M6 and M7 halve them on the global routes and take the clock pins over 80 ps at SS from 9 to 1 (run ``cts_layers``). The top of each group's tree is a BUFx16f: the builder ends the transmit group tx_west_s_e's tree at depth 2, so that its root drives 16 level-4 buffers (run ``cts_slew_groups``, third round).
- Padding buffers between a gate copy and its branch driver bring each core group's mean to within 15 ps of the latest group's mean before padding. A leaf whose sinks see more than 55 ps of estimated slew at SS is cut into groups of at most 8 within 20 um; the group nearest the leaf stays on it and each other group gets a buffer of its own at its centre, fed from the leaf's input net, so that no gate ends a stage deeper than its neighbours. After the leaf splits, a tree net whose driver feeds more than 8 buffers has them cut by place into groups of at most 4, each behind a BUFx12f of its own at its centre, so that every buffer below the net is one stage deeper and none stays on the net: the tree builder ends some groups' trees short, and the BUFx16f root of tx_west_s_e drove its 16 level-4 buffers over 25 x 36 um, whose northern inputs read 63 to 66 ps at TT on the routed database of run ``make_signoff_b3f4a93``. On that run's tree this splits three roots (tx_west_s_e, tx_north and reorder_north) with 12 buffers; at SS on the tree stage's global routes the inputs below tx_west_s_e's root went from 59.9 ps to 24.4 ps at worst, and the core's insertion and skew stayed at 326.9 and 37.5 ps (run ``cts_fanout_split``). After that, a tree buffer whose farthest load lies more than 60 um away moves to the centre of its loads' box when that brings the farthest at least 15 um nearer, in up to three passes (11 moves at the tree stage of run ``cts_slew_groups``); the tree builder places a buffer where its topology's branch point falls, and one of the always-on group's had stood 80 um from its eleven loads. A leaf driver whose sinks arrive more than 25 ps after the domain's mean moves to an earlier net of any group of its region within 60 um, and one whose sinks arrive more than 12 ps before the mean gets a pad (runs ``cts_leaf_pads`` and ``cts_late_leaves``).
- Every clock gate's test enable hangs on a buffer tree of its own from the scan_en port: groups of at most 8 pins within 30 um, then 90 um, then 250 um, each behind an SLVT buffer at its centre, with the root buffer at the port. Gate copies made at the tree stage had been left on their originals' nets, which repair does not buffer, and 5 SE pins stood over 320 ps after route (run ``make_signoff_f216b99``).
- Each scan chain is reordered leaf by leaf over the same flops before hold repair, keeping its first and last flops, so that most scan hops stay under one clock leaf (flow/restitch.tcl, run ``restitch_trial``).
- Hold is repaired in two passes at the tree stage. In the first a stage takes a hold buffer only if its setup slack stays 40 ps above the buffer's delay, so that the repair goes on to the fast path's own stages; the second, without that bound, mends what the first left. In one pass, the tree stage of run ``make_signoff_fd2acf9`` had put a hold buffer on the reorder banks' write-data mux output, which the worst setup path (+13.4 ps at SS after route) shares with the fast paths to the banks' 50 ps of hold; with the bound that path kept 68.8 ps at the tree stage's estimate against 24.5 ps (run ``cts_layers``). The ECO's hold repair runs the same two passes with 30 ps.
- Useful skew at the SRAMs, on purpose: in the ECO, an SRAM with one clock pin whose inputs' setup slack lies under 35 ps on the routed extraction, while the hold at its inputs keeps more than 30 ps and the paths from its outputs more than 60 ps of setup, gets one BUFx4 pad ahead of the gate that drives its clock pin, so that its clock comes later by the pad's delay. Run ``make_signoff_fd2acf9``'s worst setup path (+13.4 ps at SS) ended at reorder bank 0's write data, whose clock arrived with the launching register's (308.4 against 308.2 ps at SS); on that run's routed database before its ECO, a pad took banks 0 and 1 from 20.7 and 19.0 ps of setup at their inputs to 41.3 and 40.6 ps, their hold at FF from 39.1 and 47.1 to 25.8 and 32.0 ps, and their read paths from 291.0 and 338.8 to 266.4 and 312.9 ps (run ``cts_layers``). The SRAM clock pins count among the sinks whose insertion and skew the trunk report bounds.
- The global-route stage repairs setup to 40 ps above the flow's margin, since the detailed routes read 19 to 38 ps worse than its estimate (run ``make_signoff_4c9c026``).
- After routing, the ECO stage (flow/eco.tcl) mends a clock-tree cell any of whose inputs on its output net (a buffer's, gate's, root mux's, register's or SRAM's) reads over 60 ps at SS on the routed extraction: a leaf buffer whose every sink lies more than 25 um away moves to their centroid, and any other cell takes the next size up, up to BUFx24 (a copy of a leaf for its far sinks broke hold in run ``eco_leaf_split``). Release 1.0 looked only at register, SRAM and gate clock pins and left 248 buffer inputs over 60 ps at TT (run ``clock_slews_release_1.0``). A leaf driver whose earliest sink then lies more than 75 ps below its domain's latest sink, 5 ps inside the skew limit, gets a pad ahead of its clock input, in up to three rounds; on release 1.0's routed database this took the core skew at SS from 109.0 to 85.4 ps (run ``eco_leaf_pads``). It then repairs slew (to 10% inside Liberty's limit), setup and hold (10 ps margin) once more with parasitics extracted from the routed wires, and writes its guides and database. A session of its own (flow/eco_route.tcl) routes the block again from them and writes the routed database before it extracts, since the extraction rewrites the wires without the router's minimum-area patches (run ``eco_patches``). A route that kept the unchanged nets' wires needed more memory than the machine has (run ``eco_incremental``). The route runs under a V1 guard (flow/v1_guard.tcl): the router had reached 13 clock-gate clock pins through a via on their M1 that stood 18.4 to 20.6 nm, corner to corner, from the pin's own V1 cut, against the rule deck's 23 nm (V1.S.2, run ``make_signoff_b353bfe``). Every ICG*DC gate, whose signal pins all carry M2, gets a V1 obstruction over its inside while the router runs, and flow/v1_cuts.py fails the stage on any such cut left (0 of 234,713 in run ``make_signoff_855f394``).
- A last stage (flow/eco_swap.tcl) mends the setup misses that the new route leaves, and the paths under the release's margin, without touching a wire: the cells on each path under 35 ps of setup take their SLVT flavor, whose layout and pins are the same, and a swap that would cut hold under 2 ps goes back (run ``eco_swap``). Until run ``make_signoff_fd2acf9`` it looked only at paths within 5 ps of a miss; on that run's ECO database the 35 ps target took 89 cells on 38 endpoints to SLVT (12 back for hold) and setup at SS from 13.45 to 39.10 ps, with hold at 2.81 ps (run ``cts_layers``). The stage reads the SDC after the ECO's extraction, so that the port budgets take the reference register at the domain's mean that sign-off takes; read before it, their reference lay 8.3 ps from sign-off's on run ``make_signoff_b3f4a93`` (run ``swap_sdc_order``). On release 1.2 (run ``make_signoff_2b8a380``) it read +34.48 ps, took 6 cells on 2 endpoints to SLVT and left +39.20 ps; sign-off read +39.2 ps.

The flow's own constraints (constraints/flow.sdc) merge the two modes: besides both functional clocks and scan_clk with scan_en free, they give the scan ports the functional mode's budgets against core_clk and fab_clk and the functional ports the shift mode's against scan_clk, so that every repair sees the hold of a scan input at its first flop and of a shift-mode output. They declare the enables of the always-on gate and of the leaf gates unknown, since OpenSTA passes no edge through a gate whose enable is a constant 1. The trunk report (flow/trunk_report.tcl) measures the result against the budget below at SS, TT and FF.

================  ================  =========================================
Budget at SS      Plan              Limit
================  ================  =========================================
pin to hub gates  110 ps
below the gates   225 ps
insertion         335 ps            350 ps to every flop and SRAM clock pin
skew per domain   70 ps             80 ps
port registers    25 ps of mean     5% of the period about the mean at sign-off
gate arrivals     by construction   20 ps
================  ================  =========================================

The plan's 335 ps and 70 ps hold at the tree stage, with hold repaired. They leave 15 ps of insertion and 10 ps of skew for the routed wire and the ECO; the tree stage read within 6 ps of the routed latest sink in run ``make_signoff_234d5bd`` (404.4 against 398.5 ps).

Insertion budget
~~~~~~~~~~~~~~~~

The budget below follows two core sinks stage by stage at SS at the tree stage of run ``cts_groups``, in functional mode with the sign-off derates and wires estimated on M5: the farthest group (merge, south-east corner, an SRAM clock pin at the end of a 265 um spine) and the latest sink (always-on, south band, a group with one pad). Each stage is the arrival added at its output.

===================================  ====================  ====================  ==========
Stage                                farthest group        latest sink           Budget
===================================  ====================  ====================  ==========
core_clk port and root mux           38.7 ps               38.7 ps               40 ps
hub driver (BUFx16f, 29 gates)       41.0 ps               41.0 ps               40 ps
gate copy (ICGx4)                    31.3 ps               27.4 ps               30 ps
group pads (BUFx4)                   none                  24.7 ps (one)         by group
branch driver (BUFx16f)              22.8 ps               21.2 ps               25 ps
spine, with its repeaters            123.3 ps (265 um)     81.5 ps (173 um)      0.47 ps/um
tree levels                          28.9 ps (one)         79.1 ps (two)         30 ps each
leaf gate and wire to the pin        35.9 ps               18.8 ps               35 ps
sink                                 321.9 ps              332.4 ps              335 ps
===================================  ====================  ====================  ==========

The spine is the largest line. A BUFx16f every 150 um (the spacing of this budget's run) and the root buffer at its end take about 0.47 ps per um at SS with the wires estimated on M5; at three times the minimum width the spine's M6 and M7 wires have about a fifth of the estimate's resistance per um, so the routed spine should come out faster than this. Every group is padded to the latest group's mean, so the sinks of the near groups, not the far ones, end latest.

Routed in run ``make_signoff_855f394`` (release 1.1), the core's sinks arrive at 270.2 to 339.1 ps at SS (skew 68.9 ps), 215.2 to 273.9 ps at TT and 184.7 to 242.9 ps at FF, and the fab's at 227.5 to 268.3 ps at SS; the port registers lie within 20.3 ps of their domain's mean and the 29 gate clock pins within 8.7 ps. Run ``make_signoff_b353bfe`` had the same tree and figures within 0.5 ps. The latest sinks are those of the always-on south group, which one pad of about 24 ps took past the others. The early end moved 21 ps from the tree stage, at the transmit column's groups, whose spines the router laid on the wide M6 and M7 wires. Release 1.0 had 398.7 ps and 109.0 ps of skew at SS (run ``make_signoff_026a4ba``). With the spines repeated every 100 um, the always-on north group cut in two and the far tree buffers centred (run ``make_signoff_fd2acf9``, after release 1.1), the core's sinks arrive at 280.6 to 333.2 ps at SS (skew 52.6 ps), the port registers lie within 15.3 ps of their domain's mean, and 10 clock-tree pins stay over 60 ps at TT, against 93 in release 1.1. Release 1.2 (run ``make_signoff_2b8a380``), with the clock nets above the leaves on M6 and M7, a BUFx16f at each group tree's top and the fanout splits, has its core sinks at 269.5 to 314.6 ps at SS (skew 45.1 ps), 210.9 to 245.0 ps at TT and 179.1 to 211.8 ps at FF, the fab's at 226.4 to 261.3 ps at SS; the port registers lie within 21.0 ps of their domain's mean and the 30 gate clock pins within 8.2 ps. No SRAM met the useful-skew rule on that run (reorder banks 0 and 1 had 45.2 and 46.6 ps of setup at their inputs before the ECO), so no SRAM clock is moved on purpose there.

A regional enable is ``not gating allowed OR reset OR wake OR busy``, computed one cycle ahead and registered on the always-on branch next to its gate. The register's output is the enable of the gate's latch, so the region gets an edge at the end of exactly those cycles in which the register is 1. Wake terms are always-on flags: the transmit FIFO's synchronized non-empty flag and a pending transmit descriptor for transmit, the rx_axis skid buffer for receive, the receive enable for reorder, and the receive and reorder enables for merge. Busy is the OR of the region's own valid flops, which hold their value while the clock is stopped, so a region never stops with work inside it. A handshake into a gated region counts only in a cycle in which its enable register is 1.

The synchronized core reset opens every gate, so a synchronous reset reaches every flop. The synchronized fab reset opens transmit and merge, whose FIFO sides must clear their pointers while the fab side is reset, and holds them open until the clearing is done.

fab_clk enters at the south centre with its own root mux and has no regional gates. Synthesis adds fine-grained clock gates in both domains, with their test enable on scan_en. It maps register arrays to flip-flops before its coarse passes, so that each flip-flop keeps the name of its element and bit, which the sign-off comparison with the RTL pairs registers by (run ``rtl_names``). Scan chains stay within one domain and, where they can, within one branch; core chains have their ports at the north edge and fab chains at the south.

Every pin of the clock tree, from the root muxes' inputs through each buffer, inverter and clock gate to the register and SRAM clock pins, must stay within 60 ps of slew at TT and FF after route. The SS limit is 87.6 ps: 60 ps times 1.46, the 99th percentile of the ratio of each pin's routed slew at SS to that at TT over the 22,252 clock-tree pins of release 1.0 in both modes (median 1.41). The pins over 60 ps at TT read only 1.05 times their TT slew at SS in the median, so TT binds, and they read up to 4% more at FF than at TT, so FF keeps 60 ps. The own check ``slews`` (flow/clock_slews.tcl) reads every such pin at the three corners in func and shift mode, and release 1.0 misses it (run ``clock_slews_release_1.0``). Release 1.1 misses it at 93 pins at TT (run ``make_signoff_855f394``): the spine segments of 100 to 140 um were routed on M4 and M5, not on the wide M6 and M7 of the spine rule, and the always-on groups' upper tree levels drive 8 to 12 loads over 67 to 224 um. Release 1.2 meets it at every corner in both modes (run ``make_signoff_2b8a380``): worst 59.0 ps at TT and 58.9 ps at FF, at the inputs of two leaf-split buffers of the fab tree (below clkbuf_4_9__f_clk_fab, which the ECO takes to BUFx24), and 56.5 ps at the hub gates' clock pins, whose 30 pins on one net the ECO drives with a BUFx24.

Floorplan
---------

The outline is 2:1, long from west to east, and is fixed at RTL freeze from the routed area at 50% utilization. The plan's first cut, at 300 x 150 um, is below; the floorplan script scales the bands with the die, derives every band from the die size and asserts that heights and widths add up.

================  ===========================  ====================================================================
Band or column    Span at 300 x 150 um         Holds
================  ===========================  ====================================================================
South band        y 0 to 40                    fab logic, eight register files, ring pins and both ring stage columns
Reorder row       y 42 to 126, x 62 to 232     two facing pairs of banks, each 33.25 + 16 + 33.25 um, 4 um apart
North strip       y 128 to 150, x 60 to 234    port stages of cmd, cpl and rx_axis, command table, gate hub
Transmit column   x 0 to 60, y 40 to 150       transmit FIFO read side, protect, segment, tx_axis port stage
East column       x 234 to 300, y 40 to 150    receive check at the top, merge and the fragment SRAM below
================  ===========================  ====================================================================

- The register files stand in the south band as two facing pairs a side, 18 um inside the west and east core edges. They block M1 to M4, and flush with the edge they left the M4 ring bits under a micron to climb over them, which held all 34 of the global route's overflows in run ``make_signoff_100c90c``; with the gap the global route left one (run ``make_signoff_234d5bd``).
- The ring band is the south 40 um. Ring pins alternate M4 and M6 with bit 0 at the south, at the same y on both edges, 0.064 um apart. The ring stages stand in placed columns at about 0.3 and 0.7 of the width. The core_clk trunk and hub stay in the north strip, so the ring crosses neither.
- Each 16 um pin channel between facing banks holds one pair's write data, hold buffers and first read register. The banks' clock pins face the north strip.
- Signals use M1 to M7, north-south buses M5 and M7, the ring M4 and M6. The power grid is M1 and M2 rails, M5 and M6 straps and an M8 and M9 mesh, whose M9 straps are the block's supply pins. M7 straps (0.544 um every 10.8 um, about 10% of the M7 tracks) join M6 to M8, because the grid generator cannot via M6 straight to M8; M7, M8 and M9 straps stand every 10.8 um, since at 21.6 um the static drop at the register files came to 5.6% against 3% (run ``ir_straps``).
- At 80,608 placed cells and 50% utilization the first floorplans came out at a core of 321 x 160 um (run ``rtl_repair_5``). The outline fixed at RTL freeze is given below.

RTL freeze
~~~~~~~~~~

The RTL froze at commit 8f33cb5, after the last changes that the placement reports called for: the CSR read data and the write response are registered at the pins, and the merge unit's reference-tag adder is split over two stages. The bench covers 100% of its lines and 99.7% of its branches. A later RTL change needs a reason from a report, a review or a failing test.

===================================  ==========================  ===================================
Figure                               Value                       Run
===================================  ==========================  ===================================
standard cells after global route    94,664 cells, 13,293 um2    ``route_first``, database groute
macros                               13, 13,406 um2              ``route_first``
core and die of the first full pass  321.35 x 160.65 um, die     ``rtl_freeze_place``
                                     323.51 x 162.81 um
utilization of that core             51.7%                       ``route_first``
outline at 50% and 2:1               core 326.8 x 163.4 um       derived: (13,293 + 13,406) / 0.5
===================================  ==========================  ===================================

In run ``make_signoff_4c9c026`` the routed standard cells take 14,460 um2 (taps included) beside the macros' 13,406 um2, 54.0% of the floorplan's own core of 321.25 x 160.65 um. Run ``make_signoff_f216b99`` gives 14,458 um2 and 54.0%. Those first full passes sized the core from the synthesized area with allowances for scan and hold buffers, which came out 1.7 points above the 50% target once the tree, the gate copies and the hold buffers were in.

The outline is now fixed from the routed area of run ``make_signoff_f216b99``: (14,458 + 13,406) / 0.5 at 2:1 gives a core of 333.8 x 166.9 um, which the floorplan takes as 333.828 x 166.86 um (6,182 sites by 618 rows). With the 1.08 um margins the die is 335.988 x 169.02 um (56,789 um2, 1.988:1). The floorplan no longer sizes the core from the netlist; bands, columns, pin channels, the hub and the pins are derived from this outline, and the floorplan check asserts the core against it and the die at 2:1 within 1%. The ring pins keep their heights above the south edge, so they move only with the west and east edges.

Verification
------------

The receive protocol and the reorder pipeline are model-checked in Murphi before the reorder RTL; the models and their limits are described in the protocol models note. A Python reference model in ``model/`` implements every transform and generates the bench's vectors in ``tests/cases/``. The self-checking bench is written from the interface specification, and its workload run measures the throughput and gives the activity for power.
