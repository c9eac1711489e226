include = "signoff/erquy_dpe.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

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
