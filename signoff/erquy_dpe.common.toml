# Settings that the released block and its functional ECOs share: modes, macros, scan, the port environment and
# the netlist's listed exceptions. Each configuration adds its design, its files and, for an ECO, its frozen table.

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chains are stitched by location after global placement"

# PORT ENVIRONMENT
# Every neighbour drives through a BUFx2 and loads an output with one register input and about 20 um of wire.
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# In functional mode the chains' ends sit on functional flops, so the scan ports keep the command and ring ports'
# budget of 400 ps on their chain's clock.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# During scan shift the functional ports keep the scan ports' budget of one fifth of the 10 ns shift cycle.
[[timing.port]]
name = ["tx_axis_*", "rx_axis_*", "cmd_*", "cpl_*", "m_axi_*", "csr_*", "ring_in_*", "ring_out_*", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# CONSTANT OUTPUTS
# Each is fixed by the interface specification; the neighbours read them as the protocol's constants.
[[allow]]
what = "constant_output"
names = ["m_axi_arlen", "m_axi_awlen"]
reason = "every burst is 16 beats, so both lengths are always 15 (interface specification, Memory master)"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_araddr[6]", "m_axi_araddr[7]", "m_axi_araddr[8]", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]", "m_axi_awaddr[6]", "m_axi_awaddr[7]", "m_axi_awaddr[8]"]
reason = "every burst is one 512-byte block at a block-aligned address, so the low nine address bits are zero (interface specification, Memory master)"

[[allow]]
what = "constant_output"
names = ["cpl_data[105]", "cpl_data[106]", "cpl_data[107]", "cpl_data[108]", "cpl_data[109]", "cpl_data[110]", "cpl_data[111]", "cpl_data[112]", "cpl_data[113]", "cpl_data[114]", "cpl_data[115]", "cpl_data[116]", "cpl_data[117]", "cpl_data[118]", "cpl_data[119]", "cpl_data[120]", "cpl_data[121]", "cpl_data[122]", "cpl_data[123]", "cpl_data[124]", "cpl_data[125]", "cpl_data[126]", "cpl_data[127]"]
reason = "completion bits that no completion kind uses are zero (interface specification, Commands and completions)"

[[allow]]
what = "constant_output"
names = ["tx_axis_tkeep[0]", "tx_axis_tkeep[1]", "tx_axis_tkeep[2]", "tx_axis_tkeep[3]"]
reason = "tkeep has ones from byte 0 to at least the ICRC's last byte on every beat, so bits 0 to 3 are always 1 (interface specification, Packets)"

[[allow]]
what = "constant_output"
names = ["tx_axis_tuser[23]", "tx_axis_tuser[24]", "tx_axis_tuser[25]", "tx_axis_tuser[26]", "tx_axis_tuser[27]", "tx_axis_tuser[28]", "tx_axis_tuser[29]", "tx_axis_tuser[30]", "tx_axis_tuser[31]"]
reason = "transmit sideband bits above bit 22 are reserved and zero (interface specification, Stream sideband)"

# UNREAD INPUTS
# Each is left unread by the interface specification.
[[allow]]
what = "unread_input"
names = ["csr_haddr[0]", "csr_haddr[1]", "csr_htrans[0]"]
reason = "the CSR slave takes word accesses, so the two low address bits are not decoded, and htrans bit 1 alone tells NONSEQ and SEQ from IDLE and BUSY (interface specification, CSR slave)"

[[allow]]
what = "unread_input"
names = ["csr_hwdata[2]", "csr_hwdata[3]", "csr_hwdata[4]", "csr_hwdata[5]", "csr_hwdata[6]", "csr_hwdata[7]", "csr_hwdata[8]", "csr_hwdata[9]", "csr_hwdata[10]", "csr_hwdata[11]", "csr_hwdata[12]", "csr_hwdata[13]", "csr_hwdata[14]", "csr_hwdata[15]", "csr_hwdata[16]", "csr_hwdata[17]", "csr_hwdata[18]", "csr_hwdata[19]", "csr_hwdata[20]", "csr_hwdata[21]", "csr_hwdata[22]", "csr_hwdata[23]", "csr_hwdata[24]", "csr_hwdata[25]", "csr_hwdata[26]", "csr_hwdata[27]", "csr_hwdata[28]", "csr_hwdata[29]", "csr_hwdata[30]", "csr_hwdata[31]"]
reason = "CONFIG keeps only bits 1:0, and a write of any value clears a counter, so no register reads the write data above bit 1 (interface specification, CSR slave)"

[[allow]]
what = "unread_input"
names = ["rx_axis_tuser[21]", "rx_axis_tuser[22]", "rx_axis_tuser[23]", "rx_axis_tuser[24]", "rx_axis_tuser[25]", "rx_axis_tuser[26]", "rx_axis_tuser[27]", "rx_axis_tuser[28]", "rx_axis_tuser[29]", "rx_axis_tuser[30]", "rx_axis_tuser[31]"]
reason = "receive sideband bits 31:21 are ignored (interface specification, Stream sideband)"

# CROSSINGS
# Between core_clk and fab_clk every control bit crosses through a two-stage synchronizer (dpe_sync), every word
# crosses as held data under a synchronized pointer or toggle, and each raw reset reaches only its synchronizer.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
reason = "each raw reset is asserted asynchronously and released through its domain's two-stage reset synchronizer (implementation plan, Resets)"

[[crossing]]
scheme = "reset"
from = ["u_clock_ctrl.core_srst", "u_clock_ctrl.fab_srst", "u_rdreq_queue.u_sync_write_reset.q"]
reason = "a domain's synchronized reset reaches the other domain only through that domain's reset synchronizers, which release the crossing FIFO and queue pointers and the reset echo (implementation plan, Resets); the fab-side reset synchronizers of the FIFOs and queues all sample the same reset, and synthesis keeps one of them, here under the name of the read-request queue's"

[[crossing]]
scheme = "synchroniser"
from = ["u_rdreq_queue.read_gray", "u_rdreq_queue.write_gray", "u_wrreq_queue.read_gray", "u_wrreq_queue.write_gray", "u_rdst_queue.read_gray", "u_rdst_queue.write_gray", "u_wrst_queue.read_gray", "u_wrst_queue.write_gray", "u_rx_fifo.read_gray", "u_rx_fifo.write_gray", "u_tx_fifo.read_gray", "u_tx_fifo.write_gray", "u_rdst_queue.write_pointer[2]", "u_wrreq_queue.write_pointer[2]", "u_wrst_queue.read_pointer[2]", "u_wrst_queue.write_pointer[2]"]
reason = "Gray-coded read and write pointers of the crossing FIFOs and queues, one bit changing per increment; a Gray pointer's top bit equals its binary pointer's, and synthesis keeps one register for both, in four queues under the binary name"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.request_toggle", "u_csr.acknowledge_toggle"]
reason = "request and acknowledge toggles of the CSR handshake into the engine domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_axi_rd.rd_drained", "u_axi_wr.wr_drained"]
reason = "levels that say that the memory master has no burst outstanding, read by the command table after a core reset"

[[crossing]]
scheme = "qualified"
from = ["u_rdreq_queue.entries", "u_wrreq_queue.entries", "u_rdst_queue.entries", "u_wrst_queue.entries", "u_tx_fifo.g_error.error_bits"]
reason = "queue and FIFO words, written before the write pointer moves and read only at entries that the synchronized write pointer shows as full"

[[crossing]]
scheme = "qualified"
from = ["u_csr.request_word", "u_csr.request_write", "u_csr.request_data"]
reason = "the CSR request is held from the request toggle until the acknowledge returns, and the engine domain reads it only after the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_csr.response_data"]
reason = "the read response is held from the acknowledge toggle until the next request, and the fab domain reads it only after the synchronized acknowledge changes"
