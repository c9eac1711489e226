Erquy-DPE integration notes
===========================

Erquy-DPE is one hard block, ``erquy_dpe``, placed between the two ends of the controller's flash-to-buffer ring, with the RDMA transport to the north and the memory fabric router to the south. The controller has two copies, one per fabric port. These notes list what the chip level must provide. Port formats and behaviour are in the interface specification.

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
- The ring ports are on fab_clk, so the ring's neighbours must be clocked by the same fab_clk tree with the same insertion as this block's ring pins (given in the trunk report).
- scan_mode is static: it changes only while both functional clocks are stopped. scan_en is timed on scan_clk.

Resets
------

- core_rst_n and fab_rst_n are asynchronous, active low, and independent. Each must be held low for at least 16 ns (16 cycles of each clock); both clocks must run during the reset, because the block resets synchronously.
- fab_rst_n is the memory fabric's AXI reset. It must be the same reset as the fabric interconnect's port to this block, because a reset of the master alone would leave write beats owed to the interconnect (AXI4 requires master and interconnect to reset together). Outstanding transactions are void after it.
- core_rst_n must be shared with the command issuer of the RDMA transport, because commands in flight are dropped without completion.

Pins and neighbours
-------------------

================  ======  ==================================================================
Interface         Edge    Placement
================  ======  ==================================================================
tx_axis           north   west part, above the transmit column
cmd, cpl          north   centre, with core_clk, scan_clk and core_rst_n
rx_axis           north   east part, above the receive check
m_axi AR and R    south   west part, beside the transmit register files
csr_h*            south   centre, with fab_clk and fab_rst_n
m_axi AW, W, B    south   east part, beside the receive register files
ring_in           west    south band, bit 0 at the south
ring_out          east    south band, at the same y as ring_in, bit for bit
scan_in/out 5:0   north   core chains
scan_in/out 7:6   south   fab chains
================  ======  ==================================================================

The ring pins alternate M4 and M6, 0.064 um apart, bit 0 at the south and the valid bit above data bit 527. Their exact order and coordinates are in the committed pin-order table ``flow/ring_pins.csv``, which the floorplan script reads, so the neighbours' ends can be drawn to match.

Scan chains are stitched by location after placement, six on core_clk (2,546 or 2,547 scan flops each) and two on fab_clk (1,335 each), in the order of their clock branches. ASAP7's scan flop has only an inverted output, so a value inverts at every flop: a chain of even length gives scan_out what entered at scan_in, and an odd one its complement. In shift mode (scan_mode and scan_en at 1) both domains shift on scan_clk, and every clock gate is open. In functional mode the scan ports keep a 400 ps budget on their chain's clock.

Every port but the ring is registered inside the block, so port budgets are counted from the registers' mean clock arrival: 450 ps outside on tx_axis and rx_axis, 400 ps on cmd and cpl, 500 ps on the memory and CSR ports, and 400 ps on the ring.

Power
-----

The block's supplies are the M9 straps of its mesh. Signals stay on M1 to M7, so the chip may route over the block on M8 and M9 only with power.
