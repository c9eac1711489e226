diff -ruN a/rtl/dpe_csr.sv b/rtl/dpe_csr.sv
--- a/rtl/dpe_csr.sv	2026-12-27 21:11:38.206690013 +0000
+++ b/rtl/dpe_csr.sv	2026-12-27 21:13:13.467368096 +0000
@@ -27,6 +27,7 @@
   input  logic        ev_app,
   input  logic        ev_ref,
   input  logic        ev_memory,
+  input  logic        ev_tkeep,
   input  logic [5:0]  open_contexts,
   input  logic [15:0] head_psn,
   input  logic [3:0]  clocks_running,    // merge, reorder, receive, transmit from bit 3 down
@@ -41,6 +42,7 @@
   localparam logic [5:0] WORD_CONFIG = 6'h01;
   localparam logic [5:0] WORD_STATUS = 6'h02;
   localparam logic [5:0] WORD_COUNTER = 6'h04;  // eight counters from here
+  localparam logic [5:0] WORD_TKEEP_ERRORS = 6'h0C;
 
   typedef enum logic [1:0] {
     IDLE,
@@ -74,6 +76,9 @@
   logic [31:0] counters [8];
   logic [31:0] read_value;
   logic [2:0]  counter_index;
+  logic        tkeep_event_q;
+  logic [31:0] tkeep_errors;
+  logic        tkeep_clear;
 
   // ADDRESS PHASE
   // The address phase is only registered here. Every access spends its first data phase cycle, a wait state, on the
@@ -95,7 +100,8 @@
 
   // DECODE
   assign request_engine = (request_word == WORD_CONFIG) | (request_word == WORD_STATUS)
-                        | (request_word[5:2] == 4'b0001) | (request_word[5:2] == 4'b0010);
+                        | (request_word[5:2] == 4'b0001) | (request_word[5:2] == 4'b0010)
+                        | (request_word == WORD_TKEEP_ERRORS);
   assign request_start = (state == DECODE) & (request_size == 3'd2) & request_engine & ~core_rst_fab;
 
   // FAB STATE MACHINE
@@ -207,6 +213,8 @@
       read_value = {6'd0, clocks_running, head_psn, open_contexts};
     end else if (request_word[5:2] == 4'b0001 || request_word[5:2] == 4'b0010) begin
       read_value = counters[counter_index];
+    end else if (request_word == WORD_TKEEP_ERRORS) begin
+      read_value = tkeep_errors;
     end
   end
 
@@ -256,4 +264,25 @@
     end
   end
 
+  // TKEEP_ERRORS follows the same rule as the eight counters above.
+  assign tkeep_clear = pending & request_write & (request_word == WORD_TKEEP_ERRORS);
+
+  always_ff @(posedge core_clk) begin
+    if (core_srst) begin
+      tkeep_event_q <= 1'b0;
+    end else begin
+      tkeep_event_q <= ev_tkeep;
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (core_srst) begin
+      tkeep_errors <= 32'd0;
+    end else if (tkeep_clear) begin
+      tkeep_errors <= {31'd0, tkeep_event_q};
+    end else if (tkeep_event_q && tkeep_errors != 32'hFFFF_FFFF) begin
+      tkeep_errors <= tkeep_errors + 32'd1;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/dpe_rx_check.sv b/rtl/dpe_rx_check.sv
--- a/rtl/dpe_rx_check.sv	2026-12-27 21:11:38.207297403 +0000
+++ b/rtl/dpe_rx_check.sv	2026-12-27 21:12:58.204909255 +0000
@@ -59,6 +59,7 @@
   output logic                   ev_duplicate,
   output logic                   ev_window,
   output logic                   ev_no_command,
+  output logic                   ev_tkeep,
 
   output logic                   busy_rx
 );
@@ -187,6 +188,7 @@
   logic         keep_all_q;
 
   logic         write_keep_all;
+  logic         write_frame_ok;              // tkeep good on every beat so far, and the PSN's length at the last
   logic [8:0]   write_total_lanes;
   logic         write_pass;
   logic [4:0][15:0] write_term_a;          // guard of lanes 0 to a-1, by a
@@ -199,6 +201,7 @@
   logic [2:0]   guard_lanes_q;
   logic         guard_accept_q;
   logic         guard_pass_q;
+  logic         guard_keep_q;              // the packet's tkeep and length are good
   logic [2:0]   guard_result_q;
   logic [4:0]   guard_tag_q;
   logic [15:0]  guard_psn_q;
@@ -238,6 +241,7 @@
   logic         end_valid_q;
   logic         end_accept_q;
   logic         end_pass_q;
+  logic         end_keep_q;
   logic [2:0]   end_result_q;
   logic [4:0]   end_tag_q;
   logic [15:0]  end_psn_q;
@@ -273,7 +277,7 @@
   logic         result_drop;
   logic         end_dropped;
   logic [2:0]   end_code;
-  logic [3:0]   event_q;                   // no command, window, duplicate, bad
+  logic [4:0]   event_q;                   // bad tkeep, no command, window, duplicate, bad ICRC
 
   // INPUT STAGE
   // Credits stop the stream before a result or a tail record could find its queue full.
@@ -522,8 +526,8 @@
   // PACKET STATUS
   assign write_keep_all = (write_first_q | keep_all_q) & write_keep_ok_q;
   assign write_total_lanes = {1'b0, write_beat_q, 2'b00} + {6'd0, write_lanes_q};
-  assign write_pass = write_accept_q & write_keep_all & write_icrc_ok_q
-                    & (write_total_lanes == {1'b0, write_expected_q});
+  assign write_frame_ok = write_keep_all & (write_total_lanes == {1'b0, write_expected_q});
+  assign write_pass = write_accept_q & write_frame_ok & write_icrc_ok_q;
 
   always_ff @(posedge clk) begin
     if (write_valid_q) begin
@@ -572,6 +576,7 @@
       guard_lanes_q <= write_lanes_q;
       guard_accept_q <= write_accept_q;
       guard_pass_q <= write_pass;
+      guard_keep_q <= write_frame_ok;
       guard_result_q <= write_result_q;
       guard_tag_q <= write_tag_q;
       guard_psn_q <= write_psn_q;
@@ -659,6 +664,7 @@
     if (guard_valid_q && guard_last_q) begin
       end_accept_q <= guard_accept_q;
       end_pass_q <= guard_pass_q;
+      end_keep_q <= guard_keep_q;
       end_result_q <= guard_result_q;
       end_tag_q <= guard_tag_q;
       end_psn_q <= guard_psn_q;
@@ -764,10 +770,13 @@
   // EVENTS
   always_ff @(posedge clk) begin
     if (core_srst) begin
-      event_q <= 4'd0;
+      event_q <= 5'd0;
     end else begin
-      event_q <= {4{end_valid_q}} & {end_code == RESULT_NO_COMMAND, end_code == RESULT_WINDOW,
-                                     end_code == RESULT_DUPLICATE, end_code == RESULT_BAD};
+      // A bad packet counts as a tkeep error when its tkeep or length is bad, whatever its ICRC, and as an ICRC
+      // error otherwise.
+      event_q <= {5{end_valid_q}} & {(end_code == RESULT_BAD) & ~end_keep_q, end_code == RESULT_NO_COMMAND,
+                                     end_code == RESULT_WINDOW, end_code == RESULT_DUPLICATE,
+                                     (end_code == RESULT_BAD) & end_keep_q};
     end
   end
 
@@ -775,6 +784,7 @@
   assign ev_duplicate = event_q[1] & en_rx_q;
   assign ev_window = event_q[2] & en_rx_q;
   assign ev_no_command = event_q[3] & en_rx_q;
+  assign ev_tkeep = event_q[4] & en_rx_q;
 
   assign busy_rx = (pending_slots_q != 32'd0) | in_valid_q | ctx_valid_q | pick_valid_q | write_valid_q | guard_valid_q | end_valid_q
                  | reserve_q | write_row_q | (tail_size_q != 2'd0) | (result_size_q != 3'd0) | (|event_q);
diff -ruN a/rtl/erquy_dpe.sv b/rtl/erquy_dpe.sv
--- a/rtl/erquy_dpe.sv	2026-12-27 21:11:38.207775931 +0000
+++ b/rtl/erquy_dpe.sv	2026-12-27 21:12:58.205129328 +0000
@@ -269,6 +269,7 @@
   logic ev_app;
   logic ev_ref;
   logic ev_memory;
+  logic ev_tkeep;
 
   // Scan chains are stitched after placement.
   assign scan_out = 8'd0;
@@ -534,6 +535,7 @@
     .ev_duplicate     (ev_duplicate),
     .ev_window        (ev_window),
     .ev_no_command    (ev_no_command),
+    .ev_tkeep         (ev_tkeep),
     .busy_rx          (busy_rx)
   );
 
@@ -798,6 +800,7 @@
     .ev_app         (ev_app),
     .ev_ref         (ev_ref),
     .ev_memory      (ev_memory),
+    .ev_tkeep       (ev_tkeep),
     .open_contexts  (open_contexts),
     .head_psn       (head_psn),
     .clocks_running ({en_merge_q, en_reorder_q, en_rx_q, en_tx_q}),
diff -ruN a/tb/dpe_tb_ahb.sv b/tb/dpe_tb_ahb.sv
--- a/tb/dpe_tb_ahb.sv	2026-12-27 21:17:50.175156030 +0000
+++ b/tb/dpe_tb_ahb.sv	2026-12-27 21:43:24.731398958 +0000
@@ -46,6 +46,7 @@
   bit        error_first;
   int        other_waits;
   int        max_waits;
+  int        last_waits;
   bit        quiet;
   logic      bus_engine;
   logic      bus_other;
@@ -58,6 +59,7 @@
     error_first = 1'b0;
     other_waits = 0;
     max_waits = 12;
+    last_waits = 0;
     quiet = 1'b0;
     bus_engine = 1'b0;
     bus_other = 1'b0;
@@ -138,6 +140,7 @@
     response = responses.pop_front();
     read_data = response.data;
     error = response.error;
+    last_waits = response.waits;
   endtask
 
   task automatic read(input logic [7:0] address, output logic [31:0] data);
diff -ruN a/tb/erquy_dpe_tb.sv b/tb/erquy_dpe_tb.sv
--- a/tb/erquy_dpe_tb.sv	2026-12-27 21:17:50.175388947 +0000
+++ b/tb/erquy_dpe_tb.sv	2026-12-27 22:32:07.860074295 +0000
@@ -200,6 +200,7 @@
   localparam logic [7:0] CSR_APP_ERRORS = 8'h24;
   localparam logic [7:0] CSR_REF_ERRORS = 8'h28;
   localparam logic [7:0] CSR_MEMORY_ERRORS = 8'h2C;
+  localparam logic [7:0] CSR_TKEEP_ERRORS = 8'h30;
 
   // Either result 0 or result 2, for a packet that meets the window edge while the head moves.
   localparam int RESULT_EDGE = 5;
@@ -212,6 +213,14 @@
   localparam int FAULT_LONG = 4;
   localparam int FAULT_EXTRA = 5;
   localparam int FAULT_SHORT = 6;
+  localparam int FAULT_KEEP_ICRC = 7;
+  localparam int FAULT_SHORT_ICRC = 8;
+  localparam int FAULT_LAST_KEEP = 9;
+  localparam int FAULT_LAST_FULL = 10;
+
+  // faults of a random mix
+  localparam int MIXED_FAULTS [10] = '{FAULT_ICRC, FAULT_PAYLOAD, FAULT_KEEP, FAULT_LONG, FAULT_EXTRA, FAULT_SHORT,
+                                      FAULT_KEEP_ICRC, FAULT_SHORT_ICRC, FAULT_LAST_KEEP, FAULT_LAST_FULL};
 
   // RUN SETTINGS
   string test_name;
@@ -293,6 +302,7 @@
     logic [4:0]  tag;
     logic [15:0] psn;
     int          result;
+    bit          keep_bad;
   } result_t;
 
   typedef struct {
@@ -300,6 +310,7 @@
     logic [15:0] psn;
     beat_t       beats [$];
     bit          good;
+    bit          keep_bad;
     int          file_result;
   } packet_t;
 
@@ -324,6 +335,10 @@
   int          app_error_count;
   int          ref_error_count;
   int          memory_error_count;
+  int          icrc_error_count;
+  int          tkeep_error_count;
+  int          icrc_errors_sent;
+  int          tkeep_errors_sent;
 
   // FIGURES
   int          status_count [8];
@@ -594,17 +609,33 @@
     else if (result == RESULT_EDGE)
       psn_state[packet.psn] = 2'd3;
     psn_in_flight[packet.psn]++;
+    if (result == RESULT_BAD) begin
+      if (packet.keep_bad)
+        tkeep_errors_sent++;
+      else
+        icrc_errors_sent++;
+    end
     if (results_enabled)
-      results_expected.push_back('{tag: packet.tag, psn: packet.psn, result: result});
+      results_expected.push_back('{tag: packet.tag, psn: packet.psn, result: result, keep_bad: packet.keep_bad});
+    else
+      packet_resolved(packet.psn, result, packet.keep_bad);
+  endfunction
+
+  // bad packets split by tkeep
+  function automatic void count_bad(bit keep_bad);
+    if (keep_bad)
+      tkeep_error_count++;
     else
-      packet_resolved(packet.psn, result);
+      icrc_error_count++;
   endfunction
 
   // The transport acknowledges on results 0 and 1 and sends again on the others.
-  function automatic void packet_resolved(logic [15:0] psn, int result);
+  function automatic void packet_resolved(logic [15:0] psn, int result, bit keep_bad);
     psn_in_flight[psn]--;
     result_count[result]++;
     result_total[result]++;
+    if (result == RESULT_BAD)
+      count_bad(keep_bad);
     if (result == RESULT_ACCEPTED) begin
       psn_state[psn] = 2'd2;
       foreach (pending[i])
@@ -623,37 +654,51 @@
   endfunction
 
   // Packets are built from the command's stream; a fault changes one copy.
+  function automatic bit keep_fault(int fault);
+    return fault == FAULT_KEEP || fault == FAULT_LONG || fault == FAULT_EXTRA || fault == FAULT_SHORT
+           || fault == FAULT_KEEP_ICRC || fault == FAULT_SHORT_ICRC || fault == FAULT_LAST_KEEP
+           || fault == FAULT_LAST_FULL;
+  endfunction
+
   function automatic void build_packet(int tag, logic [15:0] psn, int fault, ref packet_t packet);
     int index = 16'(psn - first_psn_[tag]);
     int length = packet_length(blocks_[tag], index);
+    int size = length;
+    int last;
     byte_queue_t stream = stream_[tag];
     logic [31:0] user = {11'h0, psn, 5'(tag)};
     packet.tag = 5'(tag);
     packet.psn = psn;
     packet.good = fault == FAULT_NONE;
+    packet.keep_bad = keep_fault(fault);
     packet.file_result = -1;
     packet.beats = {};
-    if (fault == FAULT_PAYLOAD)
-      stream[PACKET_BYTES * index + 40] ^= 8'h10;
 
     // A packet longer or shorter than its PSN's share of the stream, with a correct ICRC over what it carries.
-    if (fault == FAULT_LONG || fault == FAULT_EXTRA || fault == FAULT_SHORT) begin
+    if (fault == FAULT_LONG || fault == FAULT_EXTRA || fault == FAULT_SHORT || fault == FAULT_SHORT_ICRC) begin
       byte_queue_t resized;
-      int size = length + (fault == FAULT_LONG ? 2048 : (fault == FAULT_EXTRA ? 8 : -8));
+      size = length + (fault == FAULT_LONG ? 2048 : (fault == FAULT_EXTRA ? 8 : -8));
       for (int i = 0; i < size; i++)
         resized.push_back(i < length ? stream[PACKET_BYTES * index + i] : byte'(random32()));
       packet_beats(resized, 0, size, user, packet.beats);
     end else begin
       packet_beats(stream, PACKET_BYTES * index, length, user, packet.beats);
     end
-    if (fault == FAULT_ICRC) begin
-      int last = packet.beats.size() - 1;
-      packet.beats[last].data[8 * ((length % 32) + 1) +: 8] ^= 8'h01;
-    end
-    if (fault == FAULT_KEEP)
-      packet.beats[1].keep = 32'h7FFF_FFFF;
+    last = packet.beats.size() - 1;
+
+    // The payload byte flips after the ICRC is computed, so that the ICRC no longer matches.
     if (fault == FAULT_PAYLOAD)
-      packet.good = 1'b0;
+      packet.beats[0].data[8*8 +: 8] ^= 8'h10;
+    if (fault == FAULT_ICRC || fault == FAULT_KEEP_ICRC || fault == FAULT_SHORT_ICRC)
+      packet.beats[last].data[8 * ((size % 32) + 1) +: 8] ^= 8'h01;
+    if (fault == FAULT_KEEP || fault == FAULT_KEEP_ICRC)
+      packet.beats[1].keep = 32'h7FFF_FFFF;
+
+    // last beat shifted or full
+    if (fault == FAULT_LAST_KEEP)
+      packet.beats[last].keep = packet.beats[last].keep << 1;
+    if (fault == FAULT_LAST_FULL)
+      packet.beats[last].keep = 32'hFFFF_FFFF;
   endfunction
 
   function automatic bit eligible(int psn);
@@ -813,9 +858,11 @@
             result_count[word[25:23]]++;
             result_total[word[25:23]]++;
           end
+          if (word[25:23] == 3'(RESULT_BAD))
+            count_bad(expected.keep_bad);
           return;
         end
-        packet_resolved(expected.psn, expected.result);
+        packet_resolved(expected.psn, expected.result, expected.keep_bad);
       end
       default: fail($sformatf("completion %h of kind 0", word));
     endcase
@@ -962,6 +1009,7 @@
     core_rst_n = 1'b0;
     fab_rst_n = 1'b0;
     transport_reset();
+    forget_counters();
     hold_reset();
     #(0.3 * core_period);
     core_rst_n = 1'b1;
@@ -972,6 +1020,7 @@
     $display("BENCH NOTE %0.1f ns: core reset", $realtime);
     core_rst_n = 1'b0;
     transport_reset();
+    forget_counters();
     fork
       begin
         repeat (16) @(posedge fab_clk);
@@ -1120,7 +1169,7 @@
 
   // CSR COUNTERS
   task automatic check_counters();
-    ahb.check(CSR_ICRC_ERRORS, result_count[RESULT_BAD], '1);
+    ahb.check(CSR_ICRC_ERRORS, icrc_error_count, '1);
     ahb.check(CSR_DUPLICATES, result_count[RESULT_DUPLICATE], '1);
     ahb.check(CSR_WINDOW_DROPS, result_count[RESULT_WINDOW], '1);
     ahb.check(CSR_NO_COMMAND, result_count[RESULT_NO_COMMAND], '1);
@@ -1128,19 +1177,130 @@
     ahb.check(CSR_APP_ERRORS, app_error_count, '1);
     ahb.check(CSR_REF_ERRORS, ref_error_count, '1);
     ahb.check(CSR_MEMORY_ERRORS, memory_error_count, '1);
+    ahb.check(CSR_TKEEP_ERRORS, tkeep_error_count, '1);
   endtask
 
-  task automatic clear_counters();
-    for (logic [7:0] address = CSR_ICRC_ERRORS; address <= CSR_MEMORY_ERRORS; address += 8'h4) begin
-      ahb.write(address, 32'h1234_5678);
-      ahb.check(address, 32'h0, '1);
-    end
+  // engine counters of the bench
+  function automatic void forget_counters();
     for (int i = 0; i < 5; i++)
       result_count[i] = 0;
     guard_error_count = 0;
     app_error_count = 0;
     ref_error_count = 0;
     memory_error_count = 0;
+    icrc_error_count = 0;
+    tkeep_error_count = 0;
+    icrc_errors_sent = 0;
+    tkeep_errors_sent = 0;
+  endfunction
+
+  // TKEEP_ERRORS is cleared last, so that each other clear is seen to leave it.
+  task automatic clear_counters();
+    for (logic [7:0] address = CSR_ICRC_ERRORS; address <= CSR_MEMORY_ERRORS; address += 8'h4) begin
+      ahb.write(address, 32'h1234_5678);
+      ahb.check(address, 32'h0, '1);
+      ahb.check(CSR_TKEEP_ERRORS, tkeep_error_count, '1);
+    end
+    ahb.write(CSR_TKEEP_ERRORS, 32'h1234_5678);
+    ahb.check(CSR_TKEEP_ERRORS, 32'h0, '1);
+    forget_counters();
+  endtask
+
+  // Reads during traffic: a counter is at least the bad packets whose results have been seen, at most those whose
+  // first beat has been taken, and never below its last read.
+  task automatic read_bad_counters();
+    logic [31:0] value;
+    int lowest;
+    int highest;
+    int previous [2];
+    int reads = 0;
+    previous[0] = icrc_error_count;
+    previous[1] = tkeep_error_count;
+    while (!transport_quiet()) begin
+      for (int keep = 0; keep < 2; keep++) begin
+        lowest = keep ? tkeep_error_count : icrc_error_count;
+        ahb.read(keep ? CSR_TKEEP_ERRORS : CSR_ICRC_ERRORS, value);
+        highest = keep ? tkeep_errors_sent : icrc_errors_sent;
+        if (value < lowest || value > highest || value < previous[keep])
+          fail($sformatf("%s reads %0d during traffic, expected %0d to %0d and at least %0d",
+                         keep ? "TKEEP_ERRORS" : "ICRC_ERRORS", value, lowest, highest, previous[keep]));
+        previous[keep] = value;
+        reads++;
+      end
+      wait_cycles(random_below(40));
+    end
+    $display("BENCH NOTE %0d counter reads during traffic, last ICRC_ERRORS %0d and TKEEP_ERRORS %0d", reads,
+             previous[0], previous[1]);
+  endtask
+
+  // bad ICRC, bad tkeep and both
+  task automatic bad_packets(input longint address);
+    int tag;
+    logic [127:0] word;
+    take_tag(0, NUM_CMDS - 1, tag);
+    word = prepare_receive(tag, 8, address, 3'b111);
+    psn_fault[int'(16'(word[88:73] + 16'd1))] = FAULT_ICRC;
+    psn_fault[int'(16'(word[88:73] + 16'd2))] = FAULT_EXTRA;
+    psn_fault[int'(16'(word[88:73] + 16'd4))] = FAULT_KEEP_ICRC;
+    submit(word, 1'b1, -1);
+  endtask
+
+  // CLEAR RULE
+  // A bad one-beat tail is sent at each core cycle from 24 before the clear's write to 23 after, so that at some
+  // offset its event falls in the clear's cycle, which the pins do not show. The counter holds at least 1 before
+  // each clear and must read 0 or 1 after it, so that a lost event or a lost clear both fail.
+  task automatic clear_sweep(input logic [7:0] address, input int fault, input longint buffer);
+    logic [127:0] word;
+    logic [15:0] first;
+    logic [31:0] value;
+    string seen;
+    int changes;
+    int previous;
+
+    word = prepare_receive(1, 2, buffer, 3'b111);
+    first = word[88:73];
+    hold_packets(word, 1'b1);
+    submit(word, 1'b1, -1);
+    wait_open(1);
+    seen = "";
+    changes = 0;
+    previous = -1;
+    for (int offset = 0; offset < 48; offset++) begin
+      send_packet(1, first + 16'd1, fault);
+      wait_result(first + 16'd1);
+      fork
+        begin
+          wait_cycles(offset);
+          send_packet(1, first + 16'd1, fault);
+        end
+        begin
+          wait_cycles(24);
+          ahb.write(address, 32'hFFFF_FFFF);
+        end
+      join
+      wait_result(first + 16'd1);
+      ahb.read(address, value);
+      if (value > 1)
+        fail($sformatf("CSR %h reads %0d after a clear at offset %0d, expected 0 or 1", address, value, offset));
+      if (offset == 0 && value != 0)
+        fail($sformatf("CSR %h reads %0d after a clear 24 cycles behind a bad packet, expected 0", address, value));
+      if (offset == 47 && value != 1)
+        fail($sformatf("CSR %h reads %0d after a clear 23 cycles ahead of a bad packet, expected 1", address, value));
+      if (previous >= 0 && value != previous)
+        changes++;
+      previous = value;
+      seen = {seen, value == 0 ? "0" : "1"};
+      if (address == CSR_TKEEP_ERRORS)
+        tkeep_error_count = value;
+      else
+        icrc_error_count = value;
+    end
+    $display("BENCH NOTE CSR %h after each clear of the sweep: %s", address, seen);
+    if (changes > 3)
+      fail($sformatf("CSR %h changes %0d times over the sweep of a clear", address, changes));
+    hold_packets(word, 1'b0);
+    wait_quiet("bad packets around a clear");
+    check_counters();
   endtask
 
   // SCRIPTED PACKETS
@@ -1158,6 +1318,7 @@
     packet.tag = 5'(tag);
     packet.psn = psn;
     packet.good = 1'b1;
+    packet.keep_bad = 1'b0;
     packet.file_result = -1;
     packet.beats = {};
     packet_beats(stream, 0, 1024, {11'h0, psn, 5'(tag)}, packet.beats);
@@ -1249,6 +1410,7 @@
       packet.psn = beat.user[20:5];
       packet.good = crc32(received, 0, received.size() - 4) == {received[received.size() - 1],
                     received[received.size() - 2], received[received.size() - 3], received[received.size() - 4]};
+      packet.keep_bad = 1'b0;
       packet.file_result = file_results[count][25:23];
       if (file_results[count][22:7] != packet.psn)
         fail("bench: vector packets and results out of step");
@@ -1354,13 +1516,29 @@
       wait_quiet("protection errors");
     end
 
-    // bad ICRC and bad tkeep, then the good copies
+    // bad ICRC and bad tkeep, both at once in packet 2, a last tkeep one byte up in packet 4, then the good copies
     word = prepare_receive(2, 8, 48'h3001_0000, 3'b111);
     psn_fault[int'(16'(next_psn - 16'd5))] = FAULT_KEEP;
     psn_fault[int'(16'(next_psn - 16'd4))] = FAULT_ICRC;
+    psn_fault[int'(16'(next_psn - 16'd3))] = FAULT_KEEP_ICRC;
     psn_fault[int'(16'(next_psn - 16'd2))] = FAULT_ICRC;
+    psn_fault[int'(16'(next_psn - 16'd1))] = FAULT_LAST_KEEP;
     submit(word, 1'b1, -1);
     wait_quiet("bad packets");
+    check_counters();
+
+    // bad packets of every kind at random, with reads of both counters during traffic
+    word = prepare_receive(5, 64, 48'h3005_0000, 3'b111);
+    first = word[88:73];
+    for (int i = 0; i < packet_count(64); i++)
+      if (chance(60))
+        psn_fault[int'(16'(first + 16'(i)))] = MIXED_FAULTS[random_below(10)];
+    submit(word, 1'b1, -1);
+    fork
+      read_bad_counters();
+      wait_quiet("bad packets of every kind");
+    join
+    check_counters();
 
     // packet 5 valid while 4 is held, a corrupt copy of 5, then 4
     word = prepare_receive(3, 16, 48'h3002_0000, 3'b111);
@@ -1532,7 +1710,7 @@
     ahb.write(CSR_STATUS, 32'hFFFF_FFFF);
     ahb.check(CSR_STATUS, 32'h0, 32'h003F_FFFF);
     for (int i = 0; i < 4; i++) begin
-      logic [7:0] address = i == 0 ? 8'h0C : (i == 1 ? 8'h30 : (i == 2 ? 8'h80 : 8'hFC));
+      logic [7:0] address = i == 0 ? 8'h0C : (i == 1 ? 8'h34 : (i == 2 ? 8'h80 : 8'hFC));
       ahb.write(address, 32'hDEAD_BEEF);
       ahb.check(address, 32'h0, '1);
     end
@@ -1569,6 +1747,7 @@
 
     // counters count and clear
     word = prepare_receive(1, 8, 48'h6002_0000, 3'b111);
+    psn_fault[int'(16'(next_psn - 16'd5))] = FAULT_SHORT;
     psn_fault[int'(16'(next_psn - 16'd3))] = FAULT_ICRC;
     prepared_stream_[slot][EXTENDED_BYTES * 3 + 515] ^= 8'h01;
     prepared_stream_[slot][EXTENDED_BYTES * 5 + 519] ^= 8'h01;
@@ -1585,6 +1764,25 @@
     wait_quiet("memory error event");
     memory.clear_errors();
     check_counters();
+
+    // unmapped words beside TKEEP_ERRORS change no counter, and its clear changes no other
+    ahb.write(8'h34, 32'hFFFF_FFFF);
+    ahb.write(8'h0C, 32'hFFFF_FFFF);
+    ahb.check(8'h34, 32'h0, '1);
+    check_counters();
+    ahb.write(CSR_TKEEP_ERRORS, 32'h0);
+    tkeep_error_count = 0;
+    check_counters();
+
+    // TKEEP_ERRORS counts again after its clear, and stays through the clears of the others
+    bad_packets(48'h6004_0000);
+    wait_quiet("bad packets after a clear");
+    check_counters();
+    clear_counters();
+
+    // a bad packet in the cycle of a clear, for each counter
+    clear_sweep(CSR_ICRC_ERRORS, FAULT_ICRC, 48'h6005_0000);
+    clear_sweep(CSR_TKEEP_ERRORS, FAULT_SHORT, 48'h6006_0000);
     clear_counters();
 
     // CONFIG writes during traffic: gating off, then on
@@ -1610,12 +1808,15 @@
     join
     wait_quiet("CONFIG during traffic");
 
-    // packet results off
+    // packet results off, with a bad packet of each kind still counted
     ahb.write(CSR_CONFIG, 32'h1);
     wait_cycles(20);
     results_enabled = 1'b0;
     receive(3, 8, 48'h6300_0000);
+    psn_fault[int'(16'(next_psn - 16'd4))] = FAULT_ICRC;
+    psn_fault[int'(16'(next_psn - 16'd2))] = FAULT_KEEP;
     wait_quiet("packet results off");
+    check_counters();
     results_enabled = 1'b1;
     ahb.write(CSR_CONFIG, 32'h3);
     wait_cycles(20);
@@ -1707,6 +1908,7 @@
       end else begin
         leave_core_reset();
         ahb.check(CSR_ICRC_ERRORS, 32'h0, '1);
+        ahb.check(CSR_TKEEP_ERRORS, 32'h0, '1);
       end
     join
     wait_quiet("first cycle after reset");
@@ -1726,14 +1928,21 @@
     logic [31:0] value;
     bit error;
 
-    // mid-traffic at the minimum length, then accesses in the first cycle
+    // counters set, a minimum core reset in mid-traffic with bad packets, accesses in the first cycle, counters zero
+    bad_packets(48'h8400_0000);
+    wait_quiet("bad packets before a core reset");
+    check_counters();
     mid_traffic(4);
+    bad_packets(48'h8401_0000);
     wait_cycles(400);
     core_reset(0);
     first_cycle_accesses(1'b1, 1'b0);
+    check_counters();
 
-    // engine registers read zero at once while the engine is in reset
+    // Engine registers read zero at once while the engine is in reset, and clears there change nothing: afterwards
+    // CONFIG holds its reset value and the packet counters count from zero.
     mid_traffic(2);
+    bad_packets(48'h8402_0000);
     wait_cycles(200);
     fork
       core_reset(40);
@@ -1741,9 +1950,22 @@
         #25;
         ahb.check(CSR_ICRC_ERRORS, 32'h0, '1);
         ahb.check(CSR_DUPLICATES, 32'h0, '1);
+        for (int i = 0; i < 4; i++) begin
+          logic [7:0] address = i % 2 == 0 ? CSR_TKEEP_ERRORS : CSR_ICRC_ERRORS;
+          if (i < 2)
+            ahb.write(address, 32'hFFFF_FFFF);
+          else
+            ahb.check(address, 32'h0, '1);
+          if (ahb.last_waits != 1)
+            fail($sformatf("CSR %h access in a core reset waits %0d cycles, expected 1", address, ahb.last_waits));
+        end
       end
     join
     first_cycle_accesses(1'b1, 1'b0);
+    ahb.check(CSR_CONFIG, 32'h3, '1);
+    bad_packets(48'h8403_0000);
+    wait_quiet("bad packets after a core reset");
+    check_counters();
 
     // 100 ns of read latency at full credit, a core reset in each cycle of the first burst
     memory.read_latency = 110;
@@ -1805,11 +2027,16 @@
     logic [127:0] word;
     logic [15:0] first;
 
-    // mid-traffic, then accesses in the first cycle
+    // counters set, a fab reset in mid-traffic with bad packets, accesses in the first cycle, counters kept
+    bad_packets(48'h9600_0000);
+    wait_quiet("bad packets before a fab reset");
+    check_counters();
     mid_traffic(4);
+    bad_packets(48'h9601_0000);
     wait_cycles(400);
     fab_reset();
     first_cycle_accesses(1'b0, 1'b1);
+    check_counters();
 
     // each beat of a write burst
     for (int beat = 0; beat < 16; beat++) begin
@@ -2351,6 +2578,24 @@
     wait_results();
     hold_packets(word, 1'b0);
     wait_quiet("good copies right behind bad ones, longer");
+    check_counters();
+
+    // a bad tkeep and a bad ICRC at once, then a bad last tkeep, each with its good copy next
+    word = prepare_receive(1, 2, 48'hD074_0000, 3'b111);
+    first = word[88:73];
+    hold_packets(word, 1'b1);
+    submit(word, 1'b1, -1);
+    wait_open(1);
+    send_packet(1, first, FAULT_KEEP_ICRC);
+    send_packet(1, first, FAULT_NONE);
+    send_packet(1, first + 16'd1, FAULT_SHORT_ICRC);
+    send_packet(1, first + 16'd1, FAULT_LAST_KEEP);
+    send_packet(1, first + 16'd1, FAULT_LAST_FULL);
+    send_packet(1, first + 16'd1, FAULT_NONE);
+    wait_results();
+    hold_packets(word, 1'b0);
+    wait_quiet("both faults at once, then bad last tkeep");
+    check_counters();
 
     // the good copy of a bad one-beat tail a few cycles later
     for (int gap = 1; gap <= 8; gap++) begin
