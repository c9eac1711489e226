# OUTLINE
# Fixed at RTL freeze: the routed cells (14,458 um2 with taps) and macros (13,406 um2) of run make_signoff_f216b99 at
# 50% utilization, 2:1, in whole sites and rows.
set core_width 333.828
set core_height 166.860
set core_margin 1.08
set target_utilization 0.50
set outline_aspect 2.0
set hold_buffers_per_macro_input 5

# BANDS AND COLUMNS
# The south band holds the regfiles (28 um) and the ring pins (34 um) with margins.
set south_band_height 40.0
set macro_halo 2.0
set pin_channel 16.0
set pair_gap 4.0
set west_share [expr {60.0 / 126.0}]
set regfile_channel 10.0
# The register files block M1 to M4 in the ring pins' band, so flush with the edge they left the M4 ring bits under a
# micron to climb over them: the global route of run make_signoff_100c90c overflowed by 34 in the edge gcells there.
# The gap keeps rows of over 14 um beside them, since the tap inserter skips shorter ones.
set regfile_edge_gap 18.0
set ring_column_width 14.0
set ring_columns {0.3 0.7}
set hub_width 20.0
set hub_height 8.0

# MACROS
set bank_master fakeram7_256x256
set fragment_master fakeram7_128x64
set regfile_master fakeregfile_64x64
set bank_orientations {MY R0 MY R0}
set fragment_orientation R0
set regfile_orientations {MY R0 MY R0}

# PINS
# Each group spreads its ports in order along its share of the edge; buses go bit by bit from west to east.
set pin_layer_north_south M5
set pin_groups {
  {north 0.02 0.19 {tx_axis_tvalid tx_axis_tready tx_axis_tlast tx_axis_tuser tx_axis_tkeep tx_axis_tdata}}
  {north 0.30 0.46 {cmd_valid cmd_ready cmd_data}}
  {north 0.46 0.54 {scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] core_rst_n core_clk scan_clk scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}}
  {north 0.54 0.70 {cpl_valid cpl_ready cpl_data}}
  {north 0.80 0.98 {rx_axis_tvalid rx_axis_tready rx_axis_tlast rx_axis_tuser rx_axis_tkeep rx_axis_tdata}}
  {south 0.02 0.30 {m_axi_arvalid m_axi_arready m_axi_arlen m_axi_araddr m_axi_rvalid m_axi_rready m_axi_rlast m_axi_rresp m_axi_rdata}}
  {south 0.40 0.60 {csr_hsel csr_hready csr_htrans csr_hwrite csr_hsize csr_haddr csr_hwdata scan_in[6] scan_in[7] fab_rst_n fab_clk scan_out[6] scan_out[7] csr_hreadyout csr_hresp csr_hrdata}}
  {south 0.62 0.98 {m_axi_awvalid m_axi_awready m_axi_awlen m_axi_awaddr m_axi_wvalid m_axi_wready m_axi_wlast m_axi_wstrb m_axi_wdata m_axi_bvalid m_axi_bready m_axi_bresp}}
}
set ring_pin_table [file join [file dirname [info script]] ring_pins.csv]

# LAYERS
set signal_layers {M2 M7}
set supply_layers {M8 M9}

# CLOCK TREE
# The five core branches in hub order. Spines are the repeated wires from the hub to each group's tree root, the root
# and spine_levels - 1 levels below it. Clock buffers are SLVT.
set core_regions {tx rx reorder merge on}
# Clock nets that reach no register, gate or SRAM clock pin directly (the spines and the trees' upper levels) route
# on M6 and M7, and the tree stage estimates them there; the leaf nets take the signal layers. Allowed M4 to M7, the
# router laid the spines on M4 and M5, whose segments read up to 72.9 ps at TT routed (run make_signoff_fd2acf9); on
# M6 and M7 the spine and root inputs of that run's tree stage read about half as much at SS on its global routes, and
# its clock pins over 80 ps fell from 9 to 1 (run cts_layers).
set clock_layers {M6 M7}
set clock_estimate_layer M6
set spine_levels 2
set spine_layers {M6 M7}
set trunk_buffer BUFx16f_ASAP7_75t_SL
set hub_buffer BUFx16f_ASAP7_75t_SL
# Every clock gate and both root muxes are SLVT. On the routed tree of run make_signoff_f216b99 an RVT ICGx4 took
# 91 ps at SS to its 16 registers and the RVT root mux 41 ps, and the ungated registers were padded to match.
# Fine-grained gates with up to 8, 16 or 24 registers take these sizes and drive them directly.
set clock_gate_vt SL
set fine_gate_sizes {8 ICGx4 16 ICGx6p67DC 24 ICGx8DC}
set branch_gate_master ICGx4_ASAP7_75t_SL
set root_mux_master AO22x2_ASAP7_75t_SL
# A gate with more registers than that, or whose registers span more than clone_span um (half the perimeter of
# their box), is copied, so that no copy has more than clone_group registers or a wider span.
set clone_group 16
set clone_span 25.0
# M7, M8 and M9 supply straps, one pair per pitch.
set upper_strap_pitch 10.8
set pad_buffer BUFx4_ASAP7_75t_SL
# The scan clock's port buffer drives the wire from the north edge to the fab root mux at the south.
set scan_clock_buffer_master BUFx12f_ASAP7_75t_SL
set pad_tolerance 15.0
set pad_rounds 12
# Leaf drivers whose sinks arrive more than leaf_pad_tolerance ps before their domain's mean get a pad, one a round.
set leaf_pad_buffer BUFx4_ASAP7_75t_SL
# Leaf buffers with a gate or register over leaf_split_slew ps of slew at SS have their sinks cut into groups, each
# behind a buffer. The routed slew ran about a quarter above the tree stage's estimate (clkbuf_3_2_0_clk_reorder_regs, 88 ps
# estimated and 110 ps routed in run make_signoff_f216b99), and routed clock pins near the limit read only 4 to 16%
# more at SS than at TT (eco_enable_routed), so 55 ps here aims at about 60 ps at TT.
set leaf_split_slew 55.0
set leaf_split_group 8
set leaf_split_span 20.0
set leaf_split_buffer BUFx4f_ASAP7_75t_SL
# A tree buffer whose farthest load lies over centre_reach um away moves to the centre of its loads' box if that brings
# the farthest at least centre_gain um nearer; up to centre_rounds passes (run cts_slew_groups).
set centre_reach 60.0
set centre_gain 15.0
set centre_rounds 3
# Leaf drivers whose registers arrive more than late_tolerance ps after the domain's mean move to an earlier net of their branch within late_radius um.
set late_tolerance 25.0
set late_radius 60.0
set late_loads 3
set late_rounds 4
set leaf_pad_tolerance 12.0
set leaf_pad_rounds 4
set tree_root_buffer BUFx12f_ASAP7_75t_SL
# The tree builder ended the transmit group tx_west_s_e's tree at depth 2, its root driving 16 level-4 buffers: with
# a BUFx12f root 8 of them read 62.6 to 73.7 ps at TT on the routed database of run make_signoff_fd2acf9; a BUFx16f at
# the top of each tree took the pins over 80 ps at SS on the tree stage's global routes from 9 to 3 (run
# cts_slew_groups, third round), a BUFx24 to 13.
set tree_top_buffer BUFx16f_ASAP7_75t_SL
# Ungated registers hang on gates of their own with the enable tied high, and each SRAM clock pin on an ICGx8DC. An
# ICGx4 took 75 ps at SS to an SRAM clock pin at the tree stage of the first trials (run cts_groups).
set leaf_gate_master ICGx4_ASAP7_75t_SL
set macro_gate_master ICGx8DC_ASAP7_75t_SL
set leaf_gate_tie TIEHIx1_ASAP7_75t_L
# Branch groups: the south band lies below the first fraction of the core's height and the north strip above the
# second. Groups of fewer registers than group_minimum join the nearest; one that reaches further than group_reach um
# from the hub, or holds more than group_maximum registers, is cut. The always-on branch's north group held 3,305
# registers across the whole north strip, and its tree's upper levels drove 8 to 12 loads over up to 224 um; cut in
# two, the clock-net pins over 80 ps at SS on the tree stage's global routes fell from 23 to 9 (run cts_slew_groups).
set group_bands {0.28 0.84}
set group_minimum 100
set group_reach 250.0
set group_maximum 2000
# Each leaf buffer drives at most sink_cluster_size gates. A repeater every spine_repeat um: with 150 um the routed
# spine segments read up to 112 ps of slew at TT (run make_signoff_855f394); with 100 um the clock-net pins over
# 87.6 ps on the tree stage's global routes fell from 74 to 17 and the core's latest sink stood at 334.6 ps, while
# 75 um took it to 358.4 ps (run cts_spine_repeat).
set sink_cluster_size 6
set sink_cluster_diameter 20.0
set spine_repeat 100.0
set tree_buffers {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# TEST-ENABLE TREE
# Every clock gate's test enable hangs on its own buffer tree from the scan_en port. Each level takes groups of at most
# enable_group inputs within the level's span (half the perimeter of their box, in um), with one buffer at the centre.
set enable_group 8
set enable_spans {30.0 90.0 250.0}
set enable_buffers {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# REPAIR MARGINS
# Sign-off reads hold at the fast corner a few ps off the flow's estimate, so hold is repaired with some margin.
set setup_margin 0
set hold_margin 10

# ROUTING
set routing_adjustment 0.25
set ring_layer_adjustment 0.05
set droute_iterations 20

# PLACEMENT AND REPAIR
# Besides the platform's bars, no cell without a scan twin and no new clock gate may appear after synthesis.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set place_density 0.60
