// Scan shift bench: a flush, a random load and its unload through every chain of the erquy_dpe netlist.
`timescale 1ns/1ps
module scan_tb;

  localparam int CHAINS = 8;
  localparam real SCAN_HALF_NS = 5.0;
  localparam int FLUSH_BITS = 16;
  localparam int MISMATCHES_SHOWN = 20;

  // STIMULUS
  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(SCAN_HALF_NS) scan_clk = ~scan_clk;

  // Functional clocks stopped, both roots on scan_clk, every gate open through scan_en.
  erquy_dpe dut (
    .core_clk   (1'b0),
    .fab_clk    (1'b0),
    .scan_clk   (scan_clk),
    .core_rst_n (1'b1),
    .fab_rst_n  (1'b1),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CHAINS
  // A chain of length 0 is simulated in another run.
  int length [CHAINS];
  int inverted [CHAINS];
  int longest = 0;
  int value;
  int seed = 1;
  int cycles;
  bit stream [];

  // CHECK
  int checked = 0;
  int mismatches = 0;
  int chain_mismatches [CHAINS];
  logic expected;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), value)) begin
        $display("SHIFT FAIL: no length given for chain %0d", c);
        $fatal(1);
      end
      length[c] = value;
      if (!$value$plusargs($sformatf("inverted%0d=%%d", c), value)) begin
        $display("SHIFT FAIL: no inversion given for chain %0d", c);
        $fatal(1);
      end
      inverted[c] = value;
      longest = (length[c] > longest) ? length[c] : longest;
      chain_mismatches[c] = 0;
    end
    void'($value$plusargs("seed=%d", seed));

    // A short flush of 0011 ahead of a random load, then the unload behind more 0011
    cycles = FLUSH_BITS + 2 * longest;
    stream = new[CHAINS * (cycles + 1)];
    for (int c = 0; c < CHAINS; c++) begin
      for (int n = 1; n <= cycles; n++) begin
        if (n > FLUSH_BITS && n <= FLUSH_BITS + longest) begin
          stream[c * (cycles + 1) + n] = $random(seed) & 1;
        end else begin
          stream[c * (cycles + 1) + n] = ((n - 1) % 4) >= 2;
        end
      end
    end

    // The bit shifted in before edge n leaves a chain of length L after edge n + L - 1.
    for (int n = 1; n <= cycles; n++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = stream[c * (cycles + 1) + n];
      end
      @(posedge scan_clk);
      @(negedge scan_clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (length[c] > 0 && n >= length[c]) begin
          expected = stream[c * (cycles + 1) + n - length[c] + 1] ^ inverted[c][0];
          checked++;
          if (scan_out[c] !== expected) begin
            mismatches++;
            chain_mismatches[c]++;
            if (mismatches <= MISMATCHES_SHOWN) begin
              $display("MISMATCH chain %0d cycle %0d: scan_out %b, expected %b", c, n, scan_out[c], expected);
            end
          end
        end
      end
    end

    // REPORT
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] > 0) begin
        $display("chain %0d: length %0d, %0d mismatches", c, length[c], chain_mismatches[c]);
      end
    end
    $display("shift cycles %0d, checked bits %0d, mismatches %0d", cycles, checked, mismatches);
    if (mismatches != 0 || checked == 0) begin
      $display("SHIFT FAIL");
      $fatal(1);
    end
    $display("SHIFT PASS");
    $finish;
  end

endmodule
