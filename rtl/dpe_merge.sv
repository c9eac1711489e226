// Guard merge and completion: block guards, tag checks, protection strip and block verdicts.
module dpe_merge
  import dpe_crc_pkg::*;
#(
  parameter int NUM_CMDS = 16
) (
  input  logic                   clk,                // clk_merge
  input  logic                   core_srst,
  input  logic                   en_merge_q,

  // FRAGMENT ENTRIES FROM THE RECEIVE CHECK
  input  logic                   fragment_valid,
  output logic                   fragment_ready,
  input  logic [6:0]             fragment_address,
  input  logic [63:0]            fragment_data,

  // RETIREMENT FROM THE REORDER BUFFER
  input  logic                   retire_valid,
  output logic                   retire_ready,
  input  logic [4:0]             retire_slot,
  input  logic [6:0]             retire_last_lane,
  input  logic [4:0]             retire_tag,
  input  logic [14:0]            retire_index,
  input  logic [1:0]             retire_fragments,
  input  logic                   retire_row_valid,
  input  logic [255:0]           retire_row_data,
  input  logic                   retire_row_last,
  output logic                   retire_row_allow,

  // CONTEXTS
  input  logic [NUM_CMDS-1:0]    ctx_abort,
  input  logic [NUM_CMDS*3-1:0]  ctx_checks,         // guard, app, ref from bit 0
  input  logic [NUM_CMDS*16-1:0] ctx_app_tag,
  input  logic [NUM_CMDS*32-1:0] ctx_ref_tag,
  input  logic [NUM_CMDS*39-1:0] ctx_addr,

  // RECEIVE CROSSING FIFO WRITE SIDE
  output logic                   rxf_push,
  output logic [255:0]           rxf_push_data,
  input  logic [6:0]             rxf_free_count,

  // WRITE REQUESTS
  output logic                   wrreq_valid,
  input  logic                   wrreq_ready,
  output logic [4:0]             wrreq_tag,
  output logic [38:0]            wrreq_addr,         // address bits 47:9

  // BLOCK VERDICTS AND EVENTS
  output logic                   bv_valid,
  input  logic                   bv_ready,
  output logic [127:0]           bv_data,
  output logic                   blk_valid,
  output logic [4:0]             blk_tag,
  output logic                   blk_protection_error,
  output logic                   ev_guard,
  output logic                   ev_app,
  output logic                   ev_ref,

  output logic                   busy_merge
);

  // Rows in flight between a reorder read and its FIFO push, with margin for the free count's lag.
  localparam int FIFO_ROOM = 10;
  localparam int TAG_INDEX_W = $clog2(NUM_CMDS);

  // x^(64 n) modulo the guard polynomial for n lanes of a second fragment, at bit 16 n
  function automatic logic [1023:0] power_table();
    logic [1023:0] table_value;
    logic [15:0]   power;
    power = 16'h0001;
    for (int lanes = 0; lanes < 64; lanes++) begin
      table_value[16 * lanes +: 16] = power;
      power = guard_serial(power, 256'h0, 1);
    end
    return table_value;
  endfunction

  localparam logic [1023:0] GUARD_POWER = power_table();

  // PREFETCH STATE
  logic         prefetch_active_q;
  logic         prefetch_ready_q;
  logic [4:0]   prefetch_slot_q;
  logic [1:0]   prefetch_fragments_q;
  logic [1:0]   issue_count_q;
  logic [4:0]   prefetch_tag_q;
  logic [14:0]  prefetch_index_q;
  logic [6:0]   prefetch_last_lane_q;
  logic [15:0]  prefetch_app_q;
  logic [2:0]   prefetch_checks_q;
  logic [38:0]  prefetch_addr_q;
  logic [31:0]  prefetch_ref_q;
  logic [16:0]  prefetch_ref_high_q;       // reference tag bits 31:15 plus one
  logic [7:0]   cursor_q;                  // packet lane after the last fragment
  logic [15:0]  carry_guard_q;             // first fragment of a block that goes on in the next packet
  logic         prefetch_start;
  logic         retire_fire;
  logic         read_request;
  logic         write_fire;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  sram_read_data;            // bits 63:40 of an entry are zero
  /* verilator lint_on UNUSEDSIGNAL */
  logic         fragment_enable;

  // GUARD PIPELINE
  logic         read_pending_q;
  logic         read_last_q;
  logic         entry_valid_q;
  logic         entry_last_q;
  logic [39:0]  entry_q;
  logic [15:0]  entry_guard;
  logic [6:0]   entry_lanes;
  logic [14:0]  entry_block;
  logic         entry_first;
  logic         entry_closes;
  logic [7:0]   entry_pf_position;
  logic         join_valid_q;
  logic         join_last_q;
  logic         join_closes_q;
  logic         join_merge_q;
  logic [15:0]  join_guard_q;
  logic [15:0]  join_carry_q;
  logic [15:0]  join_power_q;
  logic [14:0]  join_block_q;
  logic [15:0]  join_ref_low_q;            // reference tag bits 14:0 with their carry
  logic [6:0]   join_pf_position_q;
  logic         item_valid_q;
  logic         item_last_q;
  logic         item_closes_q;
  logic [15:0]  item_guard_q;
  logic [31:0]  item_ref_q;
  logic [14:0]  item_block_q;
  logic [6:0]   item_pf_position_q;

  // CHECK QUEUE, ONE ITEM PER PROTECTION FIELD
  logic [6:0]   check_position_q [4];
  logic [14:0]  check_block_q [4];
  logic [15:0]  check_guard_q [4];
  logic [31:0]  check_ref_q [4];
  logic         check_packet_q [4];        // packet queue entry the item belongs to
  logic [1:0]   check_write_q;
  logic [1:0]   check_read_q;
  logic [2:0]   check_count_q;
  logic         check_push;
  logic         check_pop;

  // PACKET QUEUE
  logic [4:0]   packet_tag_q [2];
  logic [14:0]  packet_index_q [2];
  logic [6:0]   packet_last_lane_q [2];
  logic [15:0]  packet_app_q [2];
  logic [2:0]   packet_checks_q [2];
  logic [38:0]  packet_addr_q [2];
  logic         packet_write_q;
  logic         packet_read_q;
  logic [1:0]   packet_count_q;
  logic         packet_pop;

  // ROW STAGE
  logic         row_valid_q;
  logic         row_last_q;
  logic [255:0] row_data_q;
  logic [4:0]   row_count_q;
  logic [4:0]   current_tag;
  logic [6:0]   current_last_lane;
  logic [2:0]   row_lanes;
  logic         field_here;
  logic [1:0]   field_lane;
  logic [63:0]  field;
  logic [15:0]  received_guard;
  logic [15:0]  received_app;
  logic [31:0]  received_ref;
  logic [3:0][63:0] row_lane;
  logic [3:0][63:0] packed_lane;

  // STRIP STAGE
  logic         strip_valid_q;
  logic         strip_restart_q;
  logic [3:0][63:0] strip_lane_q;
  logic [2:0]   strip_count_q;
  logic         strip_field_q;
  logic         strip_abort_q;
  logic [4:0]   strip_tag_q;
  logic [14:0]  strip_block_q;
  logic [38:0]  strip_addr_q;
  logic [2:0]   strip_checks_q;
  logic [2:0]   strip_mismatch_q;
  logic [15:0]  strip_received_guard_q;
  logic [15:0]  strip_computed_guard_q;
  logic [15:0]  strip_received_app_q;
  logic [31:0]  strip_received_ref_q;
  logic [2:0][63:0] hold_lane_q;
  logic [1:0]   hold_count_q;
  logic [1:0]   hold_count;
  logic [3:0]   total_count;
  logic [6:0][63:0] joined_lane;
  logic [3:0][63:0] out_lane;
  logic [2:0][63:0] next_hold_lane;
  logic [2:0]   strip_errors;
  logic [104:0] verdict_word;

  // OUTPUT STAGE
  logic         push_q;
  logic [255:0] push_data_q;
  logic         request_valid_q;
  logic [4:0]   request_tag_q;
  logic [38:0]  request_addr_q;
  logic [4:0]   wrreq_tag_q [2];
  logic [38:0]  wrreq_addr_q [2];
  logic         wrreq_write_q;
  logic         wrreq_read_q;
  logic [1:0]   wrreq_count_q;
  logic         wrreq_pop;
  logic [104:0] verdict_q [2];
  logic         verdict_discard_q [2];
  logic [3:0]   verdict_age_q [2];         // cycles since the reorder read, for the latency assertion
  logic         verdict_exempt_q [2];
  logic         verdict_write_q;
  logic         verdict_read_q;
  logic [1:0]   verdict_count_q;
  logic         verdict_push;
  logic         verdict_pop;
  logic         verdict_head_discard;
  logic [104:0] verdict_head;
  logic         event_valid_q;
  logic [4:0]   event_tag_q;
  logic [2:0]   event_errors_q;
  logic         event_reported_q;
  logic         allow_q;

  // FRAGMENT SRAM
  // Prefetch reads have priority; the receive check holds its entries while a read is issued.
  assign read_request = prefetch_active_q & (issue_count_q != prefetch_fragments_q);
  assign fragment_ready = en_merge_q & ~read_request;
  assign write_fire = fragment_valid & fragment_ready;

  assign fragment_enable = en_merge_q & (read_request | fragment_valid);

  dpe_sram_128x64 u_fragments (
    .clk        (clk),
    .enable     (fragment_enable),
    .write      (~read_request),
    .address    (read_request ? {prefetch_slot_q, issue_count_q} : fragment_address),
    .write_data (fragment_data),
    .read_data  (sram_read_data)
  );

  // PREFETCH
  // A retiring packet is taken only after its merged guards are queued, so rows never wait on them.
  assign prefetch_start = retire_valid & ~prefetch_active_q & (packet_count_q != 2'd2) & (check_count_q <= 3'd2);
  assign retire_ready = prefetch_ready_q & en_merge_q;
  assign retire_fire = retire_valid & retire_ready;

  always_ff @(posedge clk) begin
    if (core_srst) begin
      prefetch_active_q <= 1'b0;
      prefetch_ready_q <= 1'b0;
      issue_count_q <= 2'd0;
    end else begin
      if (prefetch_start) begin
        prefetch_active_q <= 1'b1;
        prefetch_ready_q <= retire_fragments == 2'd0;
        issue_count_q <= 2'd0;
      end else if (retire_fire) begin
        prefetch_active_q <= 1'b0;
        prefetch_ready_q <= 1'b0;
      end else begin
        if (item_valid_q && item_last_q) begin
          prefetch_ready_q <= 1'b1;
        end
        if (read_request) begin
          issue_count_q <= issue_count_q + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_start) begin
      prefetch_slot_q <= retire_slot;
      prefetch_fragments_q <= retire_fragments;
      prefetch_tag_q <= retire_tag;
      prefetch_index_q <= retire_index;
      prefetch_last_lane_q <= retire_last_lane;
      prefetch_app_q <= ctx_app_tag[16 * retire_tag +: 16];
      prefetch_checks_q <= ctx_checks[3 * retire_tag +: 3];
      prefetch_addr_q <= ctx_addr[39 * retire_tag +: 39];
      prefetch_ref_q <= ctx_ref_tag[32 * retire_tag +: 32];
    end
  end

  // The incremented upper half is ready one cycle after the prefetch starts, well before the first entry joins.
  always_ff @(posedge clk) begin
    if (prefetch_active_q) begin
      prefetch_ref_high_q <= prefetch_ref_q[31:15] + 17'd1;
    end
  end

  // ENTRY READ
  always_ff @(posedge clk) begin
    if (core_srst) begin
      read_pending_q <= 1'b0;
      entry_valid_q <= 1'b0;
    end else begin
      read_pending_q <= read_request;
      entry_valid_q <= read_pending_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      read_last_q <= issue_count_q == prefetch_fragments_q - 2'd1;
    end
    if (read_pending_q) begin
      entry_q <= sram_read_data[39:0];
      entry_last_q <= read_last_q;
    end
  end

  // ENTRY DECODE
  // Entry layout: guard 15:0, data lanes 22:16, block 37:23, first 38, last 39.
  assign entry_guard = entry_q[15:0];
  assign entry_lanes = entry_q[22:16];
  assign entry_block = entry_q[37:23];
  assign entry_first = entry_q[38];
  assign entry_closes = entry_q[39];
  assign entry_pf_position = cursor_q + {1'b0, entry_lanes};

  always_ff @(posedge clk) begin
    if (prefetch_start) begin
      cursor_q <= 8'd0;
    end else if (entry_valid_q) begin
      cursor_q <= entry_closes ? entry_pf_position + 8'd1 : entry_pf_position;
    end
    if (entry_valid_q && entry_first && !entry_closes) begin
      carry_guard_q <= entry_guard;
    end
  end

  // GUARD JOIN
  // guard(A B) = guard(A) * x^(64 lanes(B)) + guard(B), multiplied one stage after the table lookup. The reference
  // tag sum is split the same way: the lower half is added here, and its carry selects the upper half.
  always_ff @(posedge clk) begin
    if (core_srst) begin
      join_valid_q <= 1'b0;
      item_valid_q <= 1'b0;
    end else begin
      join_valid_q <= entry_valid_q;
      item_valid_q <= join_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid_q) begin
      join_last_q <= entry_last_q;
      join_closes_q <= entry_closes;
      join_merge_q <= ~entry_first;
      join_guard_q <= entry_guard;
      join_carry_q <= carry_guard_q;
      join_power_q <= GUARD_POWER[16 * entry_lanes[5:0] +: 16];
      join_block_q <= entry_block;
      join_ref_low_q <= {1'b0, prefetch_ref_q[14:0]} + {1'b0, entry_block};
      join_pf_position_q <= entry_pf_position[6:0];
    end
    if (join_valid_q) begin
      item_last_q <= join_last_q;
      item_closes_q <= join_closes_q;
      item_guard_q <= join_merge_q ? crc16_multiply(join_carry_q, join_power_q) ^ join_guard_q : join_guard_q;
      item_ref_q <= {join_ref_low_q[15] ? prefetch_ref_high_q : prefetch_ref_q[31:15], join_ref_low_q[14:0]};
      item_block_q <= join_block_q;
      item_pf_position_q <= join_pf_position_q;
    end
  end

  // CHECK QUEUE
  assign check_push = item_valid_q & item_closes_q;

  always_ff @(posedge clk) begin
    if (core_srst) begin
      check_write_q <= 2'd0;
      check_read_q <= 2'd0;
      check_count_q <= 3'd0;
    end else begin
      if (check_push) begin
        check_write_q <= check_write_q + 2'd1;
      end
      if (check_pop) begin
        check_read_q <= check_read_q + 2'd1;
      end
      check_count_q <= check_count_q + 3'(check_push) - 3'(check_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (check_push) begin
      check_position_q[check_write_q] <= item_pf_position_q;
      check_block_q[check_write_q] <= item_block_q;
      check_guard_q[check_write_q] <= item_guard_q;
      check_ref_q[check_write_q] <= item_ref_q;
      check_packet_q[check_write_q] <= packet_write_q;
    end
  end

  // PACKET QUEUE
  always_ff @(posedge clk) begin
    if (core_srst) begin
      packet_write_q <= 1'b0;
      packet_read_q <= 1'b0;
      packet_count_q <= 2'd0;
    end else begin
      if (retire_fire) begin
        packet_write_q <= ~packet_write_q;
      end
      if (packet_pop) begin
        packet_read_q <= ~packet_read_q;
      end
      packet_count_q <= packet_count_q + 2'(retire_fire) - 2'(packet_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (retire_fire) begin
      packet_tag_q[packet_write_q] <= prefetch_tag_q;
      packet_index_q[packet_write_q] <= prefetch_index_q;
      packet_last_lane_q[packet_write_q] <= prefetch_last_lane_q;
      packet_app_q[packet_write_q] <= prefetch_app_q;
      packet_checks_q[packet_write_q] <= prefetch_checks_q;
      packet_addr_q[packet_write_q] <= prefetch_addr_q;
    end
  end

  // ROW STAGE
  always_ff @(posedge clk) begin
    if (core_srst) begin
      row_valid_q <= 1'b0;
      row_count_q <= 5'd0;
    end else begin
      row_valid_q <= retire_row_valid;
      if (row_valid_q) begin
        row_count_q <= row_last_q ? 5'd0 : row_count_q + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retire_row_valid) begin
      row_data_q <= retire_row_data;
      row_last_q <= retire_row_last;
    end
  end

  assign current_tag = packet_tag_q[packet_read_q];
  assign current_last_lane = packet_last_lane_q[packet_read_q];
  assign row_lanes = (row_count_q == current_last_lane[6:2]) ? 3'(current_last_lane[1:0]) + 3'd1 : 3'd4;
  assign field_here = row_valid_q & (check_count_q != 3'd0) & (check_packet_q[check_read_q] == packet_read_q)
                    & (check_position_q[check_read_q][6:2] == row_count_q);
  assign field_lane = check_position_q[check_read_q][1:0];
  assign check_pop = field_here;
  assign packet_pop = row_valid_q & row_last_q;

  assign row_lane = row_data_q;

  // The protection field is big-endian: field byte 0 is the guard's high byte.
  assign field = row_lane[field_lane];
  assign received_guard = {field[7:0], field[15:8]};
  assign received_app = {field[23:16], field[31:24]};
  assign received_ref = {field[39:32], field[47:40], field[55:48], field[63:56]};

  // Lanes above the protection field move down by one.
  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      packed_lane[lane] = (field_here && 2'(lane) >= field_lane) ? row_lane[lane + 1] : row_lane[lane];
    end
    packed_lane[3] = row_lane[3];
  end

  always_ff @(posedge clk) begin
    if (core_srst) begin
      strip_valid_q <= 1'b0;
      strip_field_q <= 1'b0;
    end else begin
      strip_valid_q <= row_valid_q;
      strip_field_q <= field_here;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid_q) begin
      strip_restart_q <= (row_count_q == 5'd0) & (packet_index_q[packet_read_q] == 15'd0);
      strip_lane_q <= packed_lane;
      strip_count_q <= row_lanes - 3'(field_here);
      strip_abort_q <= ctx_abort[current_tag[TAG_INDEX_W-1:0]];
      strip_tag_q <= current_tag;
      strip_addr_q <= packet_addr_q[packet_read_q];
      strip_checks_q <= packet_checks_q[packet_read_q];
    end
    if (field_here) begin
      strip_block_q <= check_block_q[check_read_q];
      strip_mismatch_q <= {received_ref != check_ref_q[check_read_q],
                           received_app != packet_app_q[packet_read_q],
                           received_guard != check_guard_q[check_read_q]};
      strip_received_guard_q <= received_guard;
      strip_computed_guard_q <= check_guard_q[check_read_q];
      strip_received_app_q <= received_app;
      strip_received_ref_q <= received_ref;
    end
  end

  // STRIP AND REALIGN
  // A command's data lanes are packed four to a beat; each block is exactly 16 beats.
  assign hold_count = strip_restart_q ? 2'd0 : hold_count_q;
  assign total_count = {2'b00, hold_count} + {1'b0, strip_count_q};

  always_comb begin
    for (int index = 0; index < 7; index++) begin
      if (index < int'(hold_count)) begin
        joined_lane[index] = hold_lane_q[index < 3 ? index : 0];
      end else if (index - int'(hold_count) < 4) begin
        joined_lane[index] = strip_lane_q[index - int'(hold_count)];
      end else begin
        joined_lane[index] = 64'h0;
      end
    end
    for (int index = 0; index < 4; index++) begin
      out_lane[index] = joined_lane[index];
    end
    for (int index = 0; index < 3; index++) begin
      next_hold_lane[index] = (total_count >= 4'd4) ? joined_lane[index + 4] : joined_lane[index];
    end
  end

  always_ff @(posedge clk) begin
    if (core_srst) begin
      hold_count_q <= 2'd0;
    end else if (strip_valid_q) begin
      hold_count_q <= 2'(total_count);
    end
  end

  always_ff @(posedge clk) begin
    if (strip_valid_q) begin
      hold_lane_q <= next_hold_lane;
    end
  end

  // VERDICT
  assign strip_errors = strip_mismatch_q & strip_checks_q;
  assign verdict_word = {strip_received_ref_q, strip_received_app_q, strip_computed_guard_q, strip_received_guard_q,
                         strip_errors, strip_block_q, strip_tag_q, 2'd1};
  assign verdict_push = strip_valid_q & strip_field_q;

  // OUTPUT STAGE
  // The write request follows the block's sixteenth beat by one cycle, so the beat is in the FIFO first.
  always_ff @(posedge clk) begin
    if (core_srst) begin
      push_q <= 1'b0;
      request_valid_q <= 1'b0;
    end else begin
      push_q <= strip_valid_q & (total_count >= 4'd4) & ~strip_abort_q;
      request_valid_q <= verdict_push & ~strip_abort_q;
    end
  end

  always_ff @(posedge clk) begin
    if (strip_valid_q && total_count >= 4'd4) begin
      push_data_q <= out_lane;
    end
    if (verdict_push) begin
      request_tag_q <= strip_tag_q;
      request_addr_q <= strip_addr_q + {24'h0, strip_block_q};
    end
  end

  assign rxf_push = push_q & en_merge_q;
  assign rxf_push_data = push_data_q;

  // WRITE REQUEST QUEUE
  assign wrreq_valid = (wrreq_count_q != 2'd0) & en_merge_q;
  assign wrreq_tag = wrreq_tag_q[wrreq_read_q];
  assign wrreq_addr = wrreq_addr_q[wrreq_read_q];
  assign wrreq_pop = wrreq_valid & wrreq_ready;

  always_ff @(posedge clk) begin
    if (core_srst) begin
      wrreq_write_q <= 1'b0;
      wrreq_read_q <= 1'b0;
      wrreq_count_q <= 2'd0;
    end else begin
      if (request_valid_q) begin
        wrreq_write_q <= ~wrreq_write_q;
      end
      if (wrreq_pop) begin
        wrreq_read_q <= ~wrreq_read_q;
      end
      wrreq_count_q <= wrreq_count_q + 2'(request_valid_q) - 2'(wrreq_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid_q) begin
      wrreq_tag_q[wrreq_write_q] <= request_tag_q;
      wrreq_addr_q[wrreq_write_q] <= request_addr_q;
    end
  end

  // VERDICT QUEUE
  // Verdicts of an aborted command are dropped at the head, where their block events are still sent.
  assign verdict_head = verdict_q[verdict_read_q];
  assign verdict_head_discard = verdict_discard_q[verdict_read_q];
  assign bv_valid = (verdict_count_q != 2'd0) & ~verdict_head_discard & en_merge_q;
  assign bv_data = {23'h0, verdict_head};
  assign verdict_pop = (verdict_count_q != 2'd0) & (verdict_head_discard | (bv_ready & en_merge_q));

  always_ff @(posedge clk) begin
    if (core_srst) begin
      verdict_write_q <= 1'b0;
      verdict_read_q <= 1'b0;
      verdict_count_q <= 2'd0;
    end else begin
      if (verdict_push) begin
        verdict_write_q <= ~verdict_write_q;
      end
      if (verdict_pop) begin
        verdict_read_q <= ~verdict_read_q;
      end
      verdict_count_q <= verdict_count_q + 2'(verdict_push) - 2'(verdict_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_push) begin
      verdict_q[verdict_write_q] <= verdict_word;
      verdict_discard_q[verdict_write_q] <= strip_abort_q;
    end
  end

  // BLOCK EVENTS
  always_ff @(posedge clk) begin
    if (core_srst) begin
      event_valid_q <= 1'b0;
    end else begin
      event_valid_q <= verdict_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_pop) begin
      event_tag_q <= verdict_head[6:2];
      event_errors_q <= verdict_head[24:22];
      event_reported_q <= ~verdict_head_discard;
    end
  end

  assign blk_valid = event_valid_q & en_merge_q;
  assign blk_tag = event_tag_q;
  assign blk_protection_error = |event_errors_q;
  assign ev_guard = blk_valid & event_reported_q & event_errors_q[0];
  assign ev_app = blk_valid & event_reported_q & event_errors_q[1];
  assign ev_ref = blk_valid & event_reported_q & event_errors_q[2];

  // ROW FLOW CONTROL
  // At most one protection field is among the rows in flight, so one free queue entry is enough.
  always_ff @(posedge clk) begin
    if (core_srst) begin
      allow_q <= 1'b0;
    end else begin
      allow_q <= (rxf_free_count >= 7'(FIFO_ROOM)) & (verdict_count_q != 2'd2) & (wrreq_count_q != 2'd2);
    end
  end

  assign retire_row_allow = allow_q;

  assign busy_merge = prefetch_active_q | read_pending_q | entry_valid_q | join_valid_q | item_valid_q
                    | (packet_count_q != 2'd0) | row_valid_q | strip_valid_q | push_q | request_valid_q
                    | (wrreq_count_q != 2'd0) | (verdict_count_q != 2'd0) | event_valid_q;

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (core_srst) begin
      for (int entry = 0; entry < 2; entry++) begin
        verdict_age_q[entry] <= 4'd0;
        verdict_exempt_q[entry] <= 1'b0;
      end
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        if (verdict_push && verdict_write_q == entry[0]) begin
          verdict_age_q[entry] <= 4'd5;
          verdict_exempt_q[entry] <= ~bv_ready;
        end else begin
          if (verdict_age_q[entry] != 4'd15) begin
            verdict_age_q[entry] <= verdict_age_q[entry] + 4'd1;
          end
          verdict_exempt_q[entry] <= verdict_exempt_q[entry] | ~bv_ready;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_srst) begin
      assert (!(en_merge_q && read_request && write_fire))
        else $error("two fragment SRAM accesses in one cycle");
      assert (!fragment_enable || en_merge_q)
        else $error("fragment SRAM accessed with its gate closed");
      assert (!(bv_valid && bv_ready) || verdict_exempt_q[verdict_read_q] || verdict_age_q[verdict_read_q] <= 4'd7)
        else $error("block verdict later than 7 cycles after its last reorder read");
      assert (!row_valid_q || packet_count_q != 2'd0)
        else $error("row retired without its packet");
      assert (!row_valid_q || row_last_q == (row_count_q == current_last_lane[6:2]))
        else $error("retired row count disagrees with the packet length");
      assert (!check_push || check_count_q != 3'd4)
        else $error("check queue overflow");
      assert (!join_valid_q || prefetch_ref_high_q == prefetch_ref_q[31:15] + 17'd1)
        else $error("reference tag upper half used before it is ready");
      assert (!push_q || rxf_free_count != 7'd0)
        else $error("receive FIFO push without room");
      assert (!(verdict_push && verdict_count_q == 2'd2 && !verdict_pop))
        else $error("verdict queue overflow");
      assert (!(request_valid_q && wrreq_count_q == 2'd2 && !wrreq_pop))
        else $error("write request queue overflow");
    end
  end

endmodule
