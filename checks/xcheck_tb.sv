// Four-state bench: no control output of erquy_dpe is unknown after both resets with idle inputs.
`timescale 1ns/1ps
module xcheck_tb;

  // TIMING
  localparam real CORE_HALF_NS = 0.5;
  localparam real FAB_HALF_NS = 0.4545;
  localparam int RESET_CYCLES = 16;
  localparam int EXIT_CYCLES = 3;
  localparam int OBSERVE_CYCLES = 200;

  // STIMULUS
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(FAB_HALF_NS) fab_clk = ~fab_clk;

  // OUTPUTS
  logic [7:0]   scan_out;
  logic         tx_axis_tvalid;
  logic [255:0] tx_axis_tdata;
  logic [31:0]  tx_axis_tkeep;
  logic         tx_axis_tlast;
  logic [31:0]  tx_axis_tuser;
  logic         rx_axis_tready;
  logic         cmd_ready;
  logic         cpl_valid;
  logic [127:0] cpl_data;
  logic         m_axi_arvalid;
  logic [47:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_rready;
  logic         m_axi_awvalid;
  logic [47:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic         m_axi_wvalid;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bready;
  logic         csr_hreadyout;
  logic [31:0]  csr_hrdata;
  logic         csr_hresp;
  logic         ring_out_valid;
  logic [527:0] ring_out_data;

  // Idle values: no transfer offered, every sink ready, AHB idle with hready high.
  erquy_dpe dut (
    .core_clk       (core_clk),
    .fab_clk        (fab_clk),
    .scan_clk       (1'b0),
    .core_rst_n     (core_rst_n),
    .fab_rst_n      (fab_rst_n),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .tx_axis_tvalid (tx_axis_tvalid),
    .tx_axis_tready (1'b1),
    .tx_axis_tdata  (tx_axis_tdata),
    .tx_axis_tkeep  (tx_axis_tkeep),
    .tx_axis_tlast  (tx_axis_tlast),
    .tx_axis_tuser  (tx_axis_tuser),
    .rx_axis_tvalid (1'b0),
    .rx_axis_tready (rx_axis_tready),
    .rx_axis_tdata  (256'd0),
    .rx_axis_tkeep  (32'd0),
    .rx_axis_tlast  (1'b0),
    .rx_axis_tuser  (32'd0),
    .cmd_valid      (1'b0),
    .cmd_ready      (cmd_ready),
    .cmd_data       (128'd0),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (1'b1),
    .cpl_data       (cpl_data),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (1'b1),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (256'd0),
    .m_axi_rresp    (2'd0),
    .m_axi_rlast    (1'b0),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (1'b1),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (1'b1),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (1'b0),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bresp    (2'd0),
    .csr_hsel       (1'b0),
    .csr_haddr      (8'd0),
    .csr_htrans     (2'd0),
    .csr_hwrite     (1'b0),
    .csr_hsize      (3'd2),
    .csr_hwdata     (32'd0),
    .csr_hready     (1'b1),
    .csr_hreadyout  (csr_hreadyout),
    .csr_hrdata     (csr_hrdata),
    .csr_hresp      (csr_hresp),
    .ring_in_valid  (1'b0),
    .ring_in_data   (528'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // CONTROL OUTPUTS
  // The lengths are fixed at 15 by the specification, so they are checked like controls.
  localparam int CONTROLS = 14;
  string control_names [CONTROLS] = '{
    "tx_axis_tvalid", "rx_axis_tready", "cmd_ready", "cpl_valid",
    "m_axi_arvalid", "m_axi_rready", "m_axi_awvalid", "m_axi_wvalid", "m_axi_bready",
    "csr_hreadyout", "csr_hresp", "ring_out_valid", "m_axi_arlen", "m_axi_awlen"
  };
  logic [CONTROLS-1:0] control_unknown;
  assign control_unknown = {
    ^m_axi_awlen === 1'bx, ^m_axi_arlen === 1'bx, ^ring_out_valid === 1'bx, ^csr_hresp === 1'bx,
    ^csr_hreadyout === 1'bx, ^m_axi_bready === 1'bx, ^m_axi_wvalid === 1'bx,
    ^m_axi_awvalid === 1'bx, ^m_axi_rready === 1'bx, ^m_axi_arvalid === 1'bx, ^cpl_valid === 1'bx,
    ^cmd_ready === 1'bx, ^rx_axis_tready === 1'bx, ^tx_axis_tvalid === 1'bx
  };

  // DATA OUTPUTS
  // These may be unknown while their valid is 0, or outside an AHB read data phase for hrdata. The ring data
  // stages have no reset, and scan_out shows the last flop of each chain. TLAST and WLAST count only with their
  // valid, as the AXI rules say, so they are data here.
  localparam int DATA = 13;
  string data_names [DATA] = '{
    "tx_axis_tdata", "tx_axis_tkeep", "tx_axis_tuser", "cpl_data", "m_axi_araddr", "m_axi_awaddr",
    "m_axi_wdata", "m_axi_wstrb", "csr_hrdata", "ring_out_data", "scan_out", "tx_axis_tlast", "m_axi_wlast"
  };
  logic [DATA-1:0] data_unknown;
  logic [DATA-1:0] data_qualified;
  assign data_unknown = {
    ^m_axi_wlast === 1'bx, ^tx_axis_tlast === 1'bx, ^scan_out === 1'bx, ^ring_out_data === 1'bx, ^csr_hrdata === 1'bx, ^m_axi_wstrb === 1'bx,
    ^m_axi_wdata === 1'bx, ^m_axi_awaddr === 1'bx, ^m_axi_araddr === 1'bx, ^cpl_data === 1'bx,
    ^tx_axis_tuser === 1'bx, ^tx_axis_tkeep === 1'bx, ^tx_axis_tdata === 1'bx
  };
  assign data_qualified = {
    m_axi_wvalid === 1'b1, tx_axis_tvalid === 1'b1, 1'b0, ring_out_valid === 1'b1, 1'b0, m_axi_wvalid === 1'b1, m_axi_wvalid === 1'b1,
    m_axi_awvalid === 1'b1, m_axi_arvalid === 1'b1, cpl_valid === 1'b1, tx_axis_tvalid === 1'b1,
    tx_axis_tvalid === 1'b1, tx_axis_tvalid === 1'b1
  };

  // IN-RESET VALUES
  // No port accepts or offers a transfer while the logic behind it is in reset.
  localparam int QUIET = 9;
  string quiet_names [QUIET] = '{
    "rx_axis_tready", "cmd_ready", "tx_axis_tvalid", "cpl_valid", "m_axi_arvalid", "m_axi_awvalid",
    "m_axi_wvalid", "csr_hresp", "ring_out_valid"
  };
  logic [QUIET-1:0] quiet_wrong;
  assign quiet_wrong = {
    ring_out_valid !== 1'b0, csr_hresp !== 1'b0, m_axi_wvalid !== 1'b0, m_axi_awvalid !== 1'b0,
    m_axi_arvalid !== 1'b0, cpl_valid !== 1'b0, tx_axis_tvalid !== 1'b0, cmd_ready !== 1'b0,
    rx_axis_tready !== 1'b0
  };

  // CHECKS
  logic [CONTROLS-1:0] control_seen = '0;
  logic [DATA-1:0] data_seen = '0;
  logic [DATA-1:0] data_qualified_seen = '0;
  logic [QUIET-1:0] quiet_seen = '0;
  logic observing = 1'b0;
  int samples = 0;
  int control_samples = 0;
  int ready_cycle = -1;
  int cycle;
  int errors;
  int figures;
  string figures_path;

  task automatic sample();
    samples++;
    control_seen |= control_unknown;
    data_seen |= data_unknown;
    data_qualified_seen |= data_unknown & data_qualified;
    if (control_unknown != '0) begin
      control_samples++;
    end
  endtask

  always @(negedge core_clk) begin
    if (observing) begin
      sample();
    end
  end

  always @(negedge fab_clk) begin
    if (observing) begin
      sample();
    end
  end

  initial begin
    if (!$value$plusargs("figures=%s", figures_path)) begin
      figures_path = "xcheck.figures";
    end

    // Both resets at their minimum length, from power-up
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    quiet_seen = quiet_wrong;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;

    // Three cycles of each domain to leave reset
    fork
      repeat (EXIT_CYCLES) @(posedge core_clk);
      repeat (EXIT_CYCLES) @(posedge fab_clk);
    join
    observing = 1'b1;
    for (cycle = 0; cycle < OBSERVE_CYCLES; cycle++) begin
      @(posedge core_clk);
      if (ready_cycle < 0 && cmd_ready === 1'b1) begin
        ready_cycle = cycle;
      end
    end
    observing = 1'b0;

    // REPORT
    errors = 0;
    for (int i = 0; i < QUIET; i++) begin
      if (quiet_seen[i]) begin
        $display("IN RESET: %s is not 0 at the end of the reset", quiet_names[i]);
        errors++;
      end
    end
    for (int i = 0; i < CONTROLS; i++) begin
      if (control_seen[i]) begin
        $display("X CONTROL: %s", control_names[i]);
        errors++;
      end
    end
    for (int i = 0; i < DATA; i++) begin
      if (data_qualified_seen[i]) begin
        $display("X DATA WITH VALID: %s", data_names[i]);
        errors++;
      end else if (data_seen[i]) begin
        $display("x data, allowed: %s", data_names[i]);
      end
    end
    if (ready_cycle < 0) begin
      $display("NOT READY: cmd_ready never rose in %0d core cycles", OBSERVE_CYCLES);
      errors++;
    end

    $display("samples %0d", samples);
    $display("samples_with_x_control %0d", control_samples);
    $display("x_controls %0d", $countones(control_seen));
    $display("x_data_allowed %0d", $countones(data_seen & ~data_qualified_seen));
    $display("cmd_ready_cycle %0d", ready_cycle);
    figures = $fopen(figures_path, "w");
    $fdisplay(figures, "samples %0d", samples);
    $fdisplay(figures, "samples_with_x_control %0d", control_samples);
    $fdisplay(figures, "x_controls %0d", $countones(control_seen));
    $fdisplay(figures, "x_data_allowed %0d", $countones(data_seen & ~data_qualified_seen));
    $fdisplay(figures, "cmd_ready_cycle %0d", ready_cycle);
    $fdisplay(figures, "errors %0d", errors);
    $fclose(figures);

    if (errors != 0) begin
      $display("XCHECK FAIL");
      $fatal(1);
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
