// Power bench: the workload run with a dump of the engine and its full-load window marked.
module power_tb;

  erquy_dpe_tb bench ();

  // DUMP
  initial begin
    string dump_file;
    if (!$value$plusargs("dump=%s", dump_file))
      dump_file = "power.vcd";
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
  end

  // FULL-LOAD WINDOW
  // From the fourth completion in both directions to the last in either, the span of the bench's throughput figures.
  bit load_started = 1'b0;
  bit load_ended = 1'b0;

  always @(posedge bench.core_clk) begin
    if (!load_started && bench.tx_done.size() >= 4 && bench.rx_done.size() >= 4) begin
      load_started <= 1'b1;
      $display("POWER full_start_ns %0d", longint'($realtime));
    end
    if (load_started && !load_ended && (bench.tx_done.size() >= 16 || bench.rx_done.size() >= 16)) begin
      load_ended <= 1'b1;
      $display("POWER full_end_ns %0d", longint'($realtime));
    end
  end

endmodule
