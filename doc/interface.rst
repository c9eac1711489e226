Erquy-DPE interface
===================

Erquy-DPE (level ``erquy_dpe``) moves data between the RDMA transport on the north side and the memory fabric on the south side. A transmit command reads 512-byte blocks from memory, adds the T10 protection field to each and sends the result as 1 KiB packets with an ICRC. A receive command takes packets from the transport in any order, checks and reorders them, checks the protection field of each block, strips it and writes the data to memory.

All data ports move one 256-bit beat per cycle. Bytes are little-endian within a beat: byte ``i`` of a beat is ``tdata[8*i+7:8*i]`` and byte 0 comes first on the wire. A lane is 8 bytes, so a beat holds lanes 0 to 3 and lane ``j`` is ``tdata[64*j+63:64*j]``.

Data formats
------------

Protected stream
~~~~~~~~~~~~~~~~

A command of ``N`` blocks is carried as a protected stream of ``520*N`` bytes. Each 512-byte data block is followed by its 8-byte protection field, with no gap between extended blocks, so block ``k`` starts at stream byte ``520*k``. The protection field is big-endian, as in T10:

===========  ===========  ============================================================
Field byte   Name         Content
===========  ===========  ============================================================
0 to 1       guard        CRC-16 of the 512 data bytes (polynomial 0x8BB7, initial value 0, no reflection, no final XOR)
2 to 3       app tag      the command's application tag
4 to 7       ref tag      the command's initial reference tag plus ``k`` (modulo 2^32)
===========  ===========  ============================================================

The guard's most significant byte is field byte 0. The CRC-16 check value of the ASCII string "123456789" is 0xD0DB.

Packets
~~~~~~~

The protected stream is cut into packets of 1,024 bytes, and the last packet takes the remainder (``520*N mod 1024`` bytes if that is not zero). Packet ``p`` of a command carries stream bytes ``1024*p`` onwards. Each packet's payload is followed directly by its 4-byte ICRC: the CRC-32 of the payload (IEEE 802.3 polynomial 0x04C11DB7, reflected, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF, check value 0xCBF43926 for "123456789"), least significant byte first. Payloads are whole lanes, so the ICRC starts on a lane and shares the payload's last beat when that beat has room. A 1,024-byte packet is therefore 33 beats, and a 4 KiB command (8 blocks, 4,160 bytes) is five packets and 135 beats.

On every beat but the last, ``tkeep`` is all ones. On the last beat, ``tkeep`` has ones from byte 0 to the ICRC's last byte and zeros above.

A received packet has a bad ``tkeep`` when a beat before its last has a ``tkeep`` that is not all ones, when its last beat's ``tkeep`` is not ones from byte 0 to byte ``8*j+3`` of a lane ``j`` and zeros above, or when the bytes that ``tkeep`` and ``tlast`` mark are not its PSN's payload length plus the 4 ICRC bytes (a packet that is too long or too short). Such a packet is a framing fault of the transport. A packet whose ``tkeep`` is good and whose ICRC does not match is an ICRC error, most often a link error.

Commands and completions
------------------------

A command is one 128-bit word on ``cmd_data``:

=========  ============  ==============================================================
Bits       Field         Meaning
=========  ============  ==============================================================
1:0        opcode        1 transmit, 2 receive; 0 and 3 are rejected as bad commands
2          check guard   receive: compare the received guard with the computed one
3          check app     receive: compare the received application tag with the command's
4          check ref     receive: compare the received reference tag with the expected one
9:5        tag           command tag, below NUM_CMDS (8 in this build)
24:10      blocks        number of 512-byte blocks, 1 to 32,767; 0 is a bad command
40:25      app tag       application tag
72:41      ref tag       reference tag of the first block
88:73      first PSN     receive: packet sequence number of the command's first packet
127:89     address       memory address bits 47:9; buffers are 512-byte aligned
=========  ============  ==============================================================

A command is accepted on a ``cmd_valid`` and ``cmd_ready`` handshake. Its tag names its context until the command completes. Bits 4:2 and the first PSN are ignored for transmit commands.

Completions leave on ``cpl_data``, one 128-bit word each. Bits 1:0 give the kind, and bits 6:2 the command tag. Bits not listed are zero.

=========  =============================================================================
Kind       Bits
=========  =============================================================================
1 block    21:7 block index within the command; 22 guard error; 23 application tag error; 24 reference tag error; 40:25 received guard; 56:41 computed guard; 72:57 received application tag; 104:73 received reference tag
2 command  9:7 status; 10 direction (0 transmit, 1 receive)
3 packet   22:7 PSN; 25:23 result
=========  =============================================================================

An error bit of a block verdict is set only when its check is enabled in the command and the values differ. The received and computed values are always reported.

==========  ==============  ==================================================================
Status      Name            Meaning
==========  ==============  ==================================================================
0           ok              every block was read and sent, or received, checked and written
1           memory error    some read or write response was SLVERR or DECERR
2           protection      receive: some block verdict had an error bit set (memory status ok)
3           aborted         the memory fabric was reset while the command was open
4           tag busy        the tag names an open command; the new command is dropped
5           bad tag         the tag is not below NUM_CMDS
6           bad command     bad opcode or zero blocks
==========  ==============  ==================================================================

Statuses 4 to 6 reject a command without opening a context. A command with several faults gets the first of bad command, bad tag and tag busy, in that order, and the direction bit of a rejection is 1 only for opcode 2. A receive command takes packets from the fourth core cycle after its handshake; a packet that arrives earlier may get result 4. Note that a tag-busy completion carries the tag of the open command, which is not affected and completes later with its own status. When both a memory error and a protection error occur, the status is memory error.

==========  =================  ===============================================================
Result      Name               The transport's action
==========  =================  ===============================================================
0           accepted           the packet is written and will retire; acknowledge it
1           duplicate          the PSN is already held or has retired; acknowledge it
2           out of window      the PSN is 32 or more ahead of the head; send it again later
3           bad packet         ICRC mismatch or bad ``tkeep``; send it again
4           no command         the tag is not an open receive command, or the PSN is not one of its packets; send it again after posting the command
==========  =================  ===============================================================

Every packet on ``rx_axis`` gets exactly one packet result, in arrival order, after its last beat. The transport must acknowledge a packet only on results 0 and 1 and must send it again on any other result, because the head waits for that PSN.

Completion order and timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The block verdict of block ``k`` leaves at most 7 core cycles after the last beat of block ``k`` is read from the reorder buffer, while ``cpl_ready`` is high. Verdicts of one command leave in block order.
- A transmit command completes after its last beat has been accepted on ``tx_axis``. A receive command completes after the write response of its last block and after every one of its block verdicts has left. The context is free from the cycle after the completion handshake.
- Packet results, verdicts and command completions share ``cpl``. Their order across kinds is free.

Receive rules
-------------

Packet sequence numbers (PSN) are 16 bits and wrap. The transport numbers receive packets consecutively across commands, starting at 0 after a core reset, and the receive commands' first PSNs must tile that sequence in the order the commands are posted. The head is the PSN of the next packet to retire, 0 after a core reset.

At a packet's first beat the engine computes ``d = (PSN - head) mod 65536`` and decides:

1. ``d >= 32768``: duplicate (the packet has already retired).
2. ``32 <= d < 32768``: out of window.
3. The tag is not an open receive command, or ``(PSN - first PSN) mod 65536`` is not below the command's packet count: no command.
4. Slot ``PSN mod 32`` holds or is receiving a packet: duplicate.
5. Otherwise the packet is accepted and reserves its slot.

A dropped packet is consumed whole and writes nothing. An accepted packet that fails its ICRC or has a bad ``tkeep`` releases its slot and gets result 3, and the release applies to the accept decision of the very next packet, so a good copy right behind a bad one is accepted. A good packet becomes valid and retires when its PSN is the head. The head moves on, and the slot is free again, when the packet's last row has been read, so a packet 32 ahead that arrives while the head packet is still being read gets result 2 and not 1. Duplicates and out-of-window packets are counted in the CSRs.

Because a PSN far behind the head counts as a duplicate, the transport must send a PSN only while it is less than 32,736 past its oldest unacknowledged PSN, and a resent copy must arrive before the head has moved 32,768 past it.

Ports
-----

=====================  =====  ======  ========  ==============================================================
Port                   Dir    Width   Clock     Description
=====================  =====  ======  ========  ==============================================================
core_clk               in     1                 engine clock, 1.0 GHz
fab_clk                in     1                 memory fabric clock, 1.1 GHz, asynchronous to core_clk
scan_clk               in     1                 scan shift clock, 100 MHz
core_rst_n             in     1       async     engine reset, active low
fab_rst_n              in     1       async     memory fabric reset, active low, shared with the fabric's AXI reset
scan_mode              in     1       static    1 selects scan_clk for both domains
scan_en                in     1       scan_clk  scan shift enable; opens every clock gate
scan_in                in     8       scan_clk  scan chain inputs
scan_out               out    8       scan_clk  scan chain outputs
tx_axis_tvalid         out    1       core_clk  transmit packet stream
tx_axis_tready         in     1       core_clk
tx_axis_tdata          out    256     core_clk
tx_axis_tkeep          out    32      core_clk
tx_axis_tlast          out    1       core_clk  last beat of a packet
tx_axis_tuser          out    32      core_clk  see below
rx_axis_tvalid         in     1       core_clk  receive packet stream
rx_axis_tready         out    1       core_clk
rx_axis_tdata          in     256     core_clk
rx_axis_tkeep          in     32      core_clk
rx_axis_tlast          in     1       core_clk
rx_axis_tuser          in     32      core_clk  see below
cmd_valid              in     1       core_clk  command
cmd_ready              out    1       core_clk
cmd_data               in     128     core_clk
cpl_valid              out    1       core_clk  completion
cpl_ready              in     1       core_clk
cpl_data               out    128     core_clk
m_axi_arvalid          out    1       fab_clk   AXI4 read address
m_axi_arready          in     1       fab_clk
m_axi_araddr           out    48      fab_clk
m_axi_arlen            out    8       fab_clk   always 15
m_axi_rvalid           in     1       fab_clk   AXI4 read data
m_axi_rready           out    1       fab_clk
m_axi_rdata            in     256     fab_clk
m_axi_rresp            in     2       fab_clk
m_axi_rlast            in     1       fab_clk
m_axi_awvalid          out    1       fab_clk   AXI4 write address
m_axi_awready          in     1       fab_clk
m_axi_awaddr           out    48      fab_clk
m_axi_awlen            out    8       fab_clk   always 15
m_axi_wvalid           out    1       fab_clk   AXI4 write data
m_axi_wready           in     1       fab_clk
m_axi_wdata            out    256     fab_clk
m_axi_wstrb            out    32      fab_clk
m_axi_wlast            out    1       fab_clk
m_axi_bvalid           in     1       fab_clk   AXI4 write response
m_axi_bready           out    1       fab_clk
m_axi_bresp            in     2       fab_clk
csr_hsel               in     1       fab_clk   AHB-Lite slave
csr_haddr              in     8       fab_clk
csr_htrans             in     2       fab_clk
csr_hwrite             in     1       fab_clk
csr_hsize              in     3       fab_clk
csr_hwdata             in     32      fab_clk
csr_hready             in     1       fab_clk
csr_hreadyout          out    1       fab_clk
csr_hrdata             out    32      fab_clk
csr_hresp              out    1       fab_clk
ring_in_valid          in     1       fab_clk   flash-to-buffer ring from the west neighbour
ring_in_data           in     528     fab_clk
ring_out_valid         out    1       fab_clk   ring to the east neighbour
ring_out_data          out    528     fab_clk
=====================  =====  ======  ========  ==============================================================

Every port but the ring is registered at the edge. Every valid/ready pair follows the AXI rules: a source holds valid and its payload until the handshake, and a sink may hold ready low.

Stream sideband
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Bits
     - tx_axis_tuser
     - rx_axis_tuser
   * - 4:0
     - command tag
     - command tag
   * - 20:5
     - packet index in the command, from 0
     - PSN
   * - 21
     - last packet of the command
     - ignored
   * - 22
     - error: a read error of the command was seen before the packet's first beat, or the packet was cut off by a memory reset
     - ignored
   * - 31:23
     - zero
     - ignored

``tuser`` is constant over a packet, so a read error that arrives in the middle of a packet sets the error bit from the command's next packet on. The block with the read error always carries the inverted guard, so the receiver's guard check fails for it wherever it lies. A packet with the error bit has a correct ICRC unless it was cut off. The cut-off beat is the one exception to a constant ``tuser``: it carries bits 21 and 22 even where the earlier beats of its packet do not. A packet cut off by a memory reset ends with a beat whose ``tkeep`` is 0x0000000F and whose four bytes are the inverted ICRC of the bytes sent.

Memory master
~~~~~~~~~~~~~

Each block is one INCR burst of 16 beats of 32 bytes (``arlen`` and ``awlen`` 15, size and burst type at their AXI4 defaults), so no burst crosses a 4 KiB boundary. IDs are not used, so responses return in order. At most four read bursts are outstanding, and a read burst is issued only when the transmit crossing FIFO has room for all of it, so ``m_axi_rready`` stays high in normal operation. Write bursts are issued only when their 16 beats are in the receive crossing FIFO, so ``m_axi_wvalid`` has no gaps within a burst. The write response is registered at the pins, and ``m_axi_bready`` is low in the cycle after each response and while a response waits to cross to the engine domain. ``m_axi_wstrb`` is all ones except while a burst is finished after a core reset (see Resets).

CSR slave
~~~~~~~~~

The slave takes 32-bit accesses (``csr_hsize`` 2) at word addresses. Another size gets a two-cycle ERROR response. An unmapped address reads zero and ignores writes. The slave registers the address phase and decodes it in the first cycle of the data phase, so every access, an ERROR response included, starts with one wait state with ``csr_hreadyout`` low. The ID register and unmapped addresses answer after that wait state. Registers in the engine domain are reached by a request and acknowledge handshake across the clocks, so an access to them takes up to 12 fab_clk cycles with ``csr_hreadyout`` low. While the engine domain is in reset they read zero and ignore writes, after the one wait state.

========  ==============  ======  ==================================================================
Address   Name            Access  Content
========  ==============  ======  ==================================================================
0x00      ID              RO      0x45445045
0x04      CONFIG          RW      bit 0 regional clock gating allowed (reset 1); bit 1 packet results on cpl (reset 1)
0x08      STATUS          RO      5:0 open contexts; 21:6 head PSN; 25:22 regional clocks running (transmit, receive, reorder, merge)
0x10      ICRC_ERRORS     RW0C    packets with result 3 whose ``tkeep`` is good and whose ICRC does not match
0x14      DUPLICATES      RW0C    packets with result 1
0x18      WINDOW_DROPS    RW0C    packets with result 2
0x1C      NO_COMMAND      RW0C    packets with result 4
0x20      GUARD_ERRORS    RW0C    blocks with the guard error bit set
0x24      APP_ERRORS      RW0C    blocks with the application tag error bit set
0x28      REF_ERRORS      RW0C    blocks with the reference tag error bit set
0x2C      MEMORY_ERRORS   RW0C    read bursts and write responses with SLVERR or DECERR, one a burst
0x30      TKEEP_ERRORS    RW0C    packets with result 3 whose ``tkeep`` is bad, whatever their ICRC
========  ==============  ======  ==================================================================

Every packet with result 3 is counted once, in ICRC_ERRORS or in TKEEP_ERRORS. A packet with a bad ``tkeep`` counts in TKEEP_ERRORS even where its ICRC does not match, since that ICRC covers bytes that ``tkeep`` marks wrongly. Releases up to 1.2 have no TKEEP_ERRORS (0x30 is unmapped there and reads zero) and count both causes in ICRC_ERRORS; TKEEP_ERRORS comes with release 1.3.

Counters are 32 bits and stop at 0xFFFFFFFF. A write of any value clears a counter (RW0C), and an event in the same cycle as the clear is counted after it. CONFIG bit 0 at 0 holds every regional clock running. CONFIG bit 1 at 0 suppresses packet results, for a transport that does not use them. A CSR write during traffic takes effect within 16 core cycles and changes no data.

Ring
~~~~

``ring_in_valid`` and ``ring_in_data`` pass through two register stages to ``ring_out_valid`` and ``ring_out_data``, two fab_clk cycles later. The data registers load only when valid is 1, so ``ring_out_data`` holds its last valid word while ``ring_out_valid`` is 0. After a fab reset the valid stages are 0 and the data stages are unchanged.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are asynchronous, active low and independent. Each must stay low for at least 16 cycles of core_clk and 16 cycles of fab_clk (16 ns), which covers the two-stage synchronizer, the enable register and clock gate latch, one edge in reset, and the other domain's synchronizer. Each domain leaves reset three of its own cycles after the pin rises.

While a domain is in reset, no port that it serves accepts a transfer: ``rx_axis_tready``, ``cmd_ready`` and ``tx_axis_tvalid`` and ``cpl_valid`` are 0 during and after a core reset until the engine is ready, and the AXI and AHB outputs are idle during a fab reset.

Core reset alone
~~~~~~~~~~~~~~~~

All commands and packets in flight are dropped without completion, because the transport shares ``core_rst_n``. The head returns to 0. The memory side keeps running: the read master discards read data until every outstanding burst has returned, and the write master finishes every started burst with ``wstrb`` zero and collects its responses. ``cmd_ready`` stays 0 until both masters have drained and the crossing FIFOs are empty. A command offered in the first cycle that ``cmd_ready`` is 1 is accepted.

Fab reset alone
~~~~~~~~~~~~~~~

``fab_rst_n`` is the memory fabric's AXI reset and must reset the interconnect with it, so outstanding memory transactions are void. The CSRs in the fab domain return to their reset values; counters live in the engine domain and keep their values. Every open command is aborted:

- A transmit command ends with one cut-off beat, described under Stream sideband: it closes the open packet, or forms a packet of its own when none is open. No further packet of the command is sent, and the cut-off beat has the last-packet bit set.
- A receive command keeps its context until every one of its packets has retired. Their data and verdicts are discarded, packet results are still reported, and nothing is written to memory.
- Each aborted command then completes with status 3.

Commands and receive beats are not accepted (``cmd_ready`` and ``rx_axis_tready`` are 0) while the fab domain is in reset and until both crossing FIFOs have been cleared on both sides. New commands then run normally.

Both resets
~~~~~~~~~~~

Both domains return to their reset state, and no completion is sent for any earlier command.

Outcomes where requests meet
----------------------------

- Two commands with one tag: the second gets a tag-busy completion and the first is unaffected.
- Two copies of one PSN: the first accepted copy wins. A copy that arrives while the slot is reserved or valid, or after it has retired, is a duplicate and writes nothing.
- A packet outside the window: dropped with result 2, nothing written.
- Commands of both directions run independently. Memory reads and writes may interleave in any order at the AXI port.
- A CSR write and traffic: see CSR slave.
- A CSR read of a counter in the cycle of an event: the read returns the value before or after the event; the order is free.
