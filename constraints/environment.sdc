# PORTS BY INTERFACE
set stream_inputs [get_ports {tx_axis_tready rx_axis_tvalid rx_axis_tdata* rx_axis_tkeep* rx_axis_tlast rx_axis_tuser*}]
set stream_outputs [get_ports {tx_axis_tvalid tx_axis_tdata* tx_axis_tkeep* tx_axis_tlast tx_axis_tuser* rx_axis_tready}]
set command_inputs [get_ports {cmd_valid cmd_data* cpl_ready}]
set command_outputs [get_ports {cmd_ready cpl_valid cpl_data*}]
set fabric_inputs [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_awready m_axi_wready m_axi_bvalid m_axi_bresp* csr_hsel csr_haddr* csr_htrans* csr_hwrite csr_hsize* csr_hwdata* csr_hready}]
set fabric_outputs [get_ports {m_axi_arvalid m_axi_araddr* m_axi_arlen* m_axi_rready m_axi_awvalid m_axi_awaddr* m_axi_awlen* m_axi_wvalid m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_bready csr_hreadyout csr_hrdata* csr_hresp}]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set reset_inputs [get_ports {core_rst_n fab_rst_n}]

# DRIVERS AND LOADS
# Neighbours drive each input, clocks too, from a BUFx2 and load each output with one register input and about 20 um
# of wire.
# The block's timing models are written without these drivers, because write_timing_model counts a port's driver into
# the block's arcs and the top counts its own driver again.
if {![info exists ::timing_model] || !$::timing_model} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM and register file views exist only at the typical corner, so their delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
