module erquy_dpe_tb;

  import dpe_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // CLOCKS AND RESETS
  logic core_clk;
  logic fab_clk;
  logic scan_clk;
  logic core_rst_n;
  logic fab_rst_n;

  // PORTS
  logic         tx_axis_tvalid;
  logic         tx_axis_tready;
  logic [255:0] tx_axis_tdata;
  logic [31:0]  tx_axis_tkeep;
  logic         tx_axis_tlast;
  logic [31:0]  tx_axis_tuser;
  logic         rx_axis_tvalid;
  logic         rx_axis_tready;
  logic [255:0] rx_axis_tdata;
  logic [31:0]  rx_axis_tkeep;
  logic         rx_axis_tlast;
  logic [31:0]  rx_axis_tuser;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [127:0] cmd_data;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [127:0] cpl_data;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [47:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [47:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [1:0]   m_axi_bresp;
  logic         csr_hsel;
  logic [7:0]   csr_haddr;
  logic [1:0]   csr_htrans;
  logic         csr_hwrite;
  logic [2:0]   csr_hsize;
  logic [31:0]  csr_hwdata;
  logic         csr_hready;
  logic         csr_hreadyout;
  logic [31:0]  csr_hrdata;
  logic         csr_hresp;
  logic         ring_in_valid;
  logic [527:0] ring_in_data;
  logic         ring_out_valid;
  logic [527:0] ring_out_data;
  logic         scan_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  // DESIGN
  erquy_dpe dut (
    .core_clk       (core_clk),
    .fab_clk        (fab_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .fab_rst_n      (fab_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .tx_axis_tvalid (tx_axis_tvalid),
    .tx_axis_tready (tx_axis_tready),
    .tx_axis_tdata  (tx_axis_tdata),
    .tx_axis_tkeep  (tx_axis_tkeep),
    .tx_axis_tlast  (tx_axis_tlast),
    .tx_axis_tuser  (tx_axis_tuser),
    .rx_axis_tvalid (rx_axis_tvalid),
    .rx_axis_tready (rx_axis_tready),
    .rx_axis_tdata  (rx_axis_tdata),
    .rx_axis_tkeep  (rx_axis_tkeep),
    .rx_axis_tlast  (rx_axis_tlast),
    .rx_axis_tuser  (rx_axis_tuser),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bresp    (m_axi_bresp),
    .csr_hsel       (csr_hsel),
    .csr_haddr      (csr_haddr),
    .csr_htrans     (csr_htrans),
    .csr_hwrite     (csr_hwrite),
    .csr_hsize      (csr_hsize),
    .csr_hwdata     (csr_hwdata),
    .csr_hready     (csr_hready),
    .csr_hreadyout  (csr_hreadyout),
    .csr_hrdata     (csr_hrdata),
    .csr_hresp      (csr_hresp),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // FABRIC SIDE MODELS
  dpe_tb_memory memory (
    .clk     (fab_clk),
    .rst_n   (fab_rst_n),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .bresp   (m_axi_bresp)
  );

  dpe_tb_ahb ahb (
    .clk       (fab_clk),
    .rst_n     (fab_rst_n),
    .hsel      (csr_hsel),
    .haddr     (csr_haddr),
    .htrans    (csr_htrans),
    .hwrite    (csr_hwrite),
    .hsize     (csr_hsize),
    .hwdata    (csr_hwdata),
    .hready    (csr_hready),
    .hreadyout (csr_hreadyout),
    .hrdata    (csr_hrdata),
    .hresp     (csr_hresp)
  );

  dpe_tb_ring ring (
    .clk       (fab_clk),
    .rst_n     (fab_rst_n),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data)
  );

  // REGISTER ADDRESSES
  localparam logic [7:0] CSR_ID = 8'h00;
  localparam logic [7:0] CSR_CONFIG = 8'h04;
  localparam logic [7:0] CSR_STATUS = 8'h08;
  localparam logic [7:0] CSR_ICRC_ERRORS = 8'h10;
  localparam logic [7:0] CSR_DUPLICATES = 8'h14;
  localparam logic [7:0] CSR_WINDOW_DROPS = 8'h18;
  localparam logic [7:0] CSR_NO_COMMAND = 8'h1C;
  localparam logic [7:0] CSR_GUARD_ERRORS = 8'h20;
  localparam logic [7:0] CSR_APP_ERRORS = 8'h24;
  localparam logic [7:0] CSR_REF_ERRORS = 8'h28;
  localparam logic [7:0] CSR_MEMORY_ERRORS = 8'h2C;

  // Either result 0 or result 2, for a packet that meets the window edge while the head moves.
  localparam int RESULT_EDGE = 5;

  // Packet faults, applied to one copy of a packet.
  localparam int FAULT_NONE = 0;
  localparam int FAULT_ICRC = 1;
  localparam int FAULT_KEEP = 2;
  localparam int FAULT_PAYLOAD = 3;
  localparam int FAULT_LONG = 4;
  localparam int FAULT_EXTRA = 5;
  localparam int FAULT_SHORT = 6;

  // RUN SETTINGS
  string test_name;
  int    seed;
  real   core_period;
  real   fab_period;
  real   fab_phase;
  real   nominal_period;
  bit    core_clock_stopped;
  bit    fab_clock_stopped;
  longint watchdog_ns;

  // TRANSPORT SETTINGS
  int tx_ready_percent;
  int cpl_ready_percent;
  int rx_valid_percent;
  int cmd_valid_percent;
  bit tx_ready_hold;
  int last_beat_hold_tag;
  bit fab_in_reset;
  bit scrambling;
  bit quiet;
  bit cpl_ready_hold;
  bit results_enabled;
  bit judge;

  // TIME
  longint core_cycle;

  // COMMAND CONTEXTS, INDEXED BY TAG
  bit          open_ [32];
  bit          receive_ [32];
  int          blocks_ [32];
  logic [15:0] app_ [32];
  logic [31:0] ref_ [32];
  logic [2:0]  checks_ [32];
  logic [15:0] first_psn_ [32];
  longint      address_ [32];
  longint      accepted_cycle_ [32];
  byte_queue_t stream_ [32];
  beat_queue_t tx_expected_ [32];
  int          tx_position_ [32];
  int          tx_packets_ [32];
  byte_queue_t tx_packet_bytes_ [32];
  bit          tx_cut_ [32];
  int          next_verdict_ [32];
  int          verdict_limit_ [32];
  bit          memory_error_ [32];
  bit          protection_error_ [32];
  bit          abortable_ [32];
  bit          scripted_ [32];

  // Commands prepared by the tests, taken over at the handshake.
  typedef struct {
    logic [127:0] word;
    int           slot;
    int           expected_reject;
  } command_t;

  command_t    commands [$];
  byte_queue_t prepared_stream_ [64];
  beat_queue_t prepared_beats_ [64];
  bit          prepared_memory_error_ [64];
  bit          prepared_scripted_ [64];
  int          next_slot;
  int          slot;
  int          reuse_tag;
  command_t    reuse_command;

  typedef struct {
    logic [4:0] tag;
    int         status;
  } reject_t;

  reject_t     rejects [$];

  // RECEIVE TRANSPORT
  typedef struct {
    logic [4:0]  tag;
    logic [15:0] psn;
    int          result;
  } result_t;

  typedef struct {
    logic [4:0]  tag;
    logic [15:0] psn;
    beat_t       beats [$];
    bit          good;
    int          file_result;
  } packet_t;

  bit [1:0]    psn_state [65536];
  bit [4:0]    psn_owner [65536];
  int          psn_in_flight [65536];
  bit          psn_hold [65536];
  int          psn_fault [int];
  int          pending [$];
  packet_t     scripted [$];
  result_t     results_expected [$];
  logic [15:0] min_head;
  logic [15:0] max_head;
  logic [15:0] next_psn;
  packet_t     sending;
  bit          sending_active;
  int          sending_index;
  int          result_count [5];
  int          edge_result;
  int          result_total [5];
  int          guard_error_count;
  int          app_error_count;
  int          ref_error_count;
  int          memory_error_count;

  // FIGURES
  int          status_count [8];
  int          cut_off_count;
  longint      tx_done [$];
  longint      rx_done [$];

  // FREE TAGS
  function automatic bit tag_free(int tag);
    if (open_[tag])
      return 1'b0;
    foreach (commands[i])
      if (commands[i].word[9:5] == tag)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic take_tag(input int first, input int last, output int tag);
    tag = -1;
    while (tag < 0) begin
      for (int candidate = first; candidate <= last && tag < 0; candidate++)
        if (tag_free(candidate))
          tag = candidate;
      if (tag < 0)
        @(posedge core_clk);
    end
  endtask

  // RANDOM BUFFERS
  function automatic void random_bytes(int count, ref byte_queue_t data);
    data = {};
    for (int i = 0; i < count; i++)
      data.push_back(byte'(random32()));
  endfunction

  // PREPARE COMMANDS
  function automatic void submit(logic [127:0] word, bit prepared, int expected_reject);
    commands.push_back('{word: word, slot: prepared ? slot : -1, expected_reject: expected_reject});
  endfunction

  function automatic void take_slot();
    slot = next_slot;
    next_slot = (next_slot + 1) % 64;
  endfunction

  // Transmit expectations come from memory as it is now, with the read errors injected now.
  function automatic logic [127:0] prepare_transmit(int tag, int blocks, longint address, bit fill);
    return prepare_transmit_tags(tag, blocks, address, fill, 16'(random32()), random32());
  endfunction

  function automatic logic [127:0] prepare_transmit_tags(int tag, int blocks, longint address, bit fill,
                                                         logic [15:0] app_tag, logic [31:0] ref_tag);
    byte_queue_t data;
    byte_queue_t stream;
    beat_queue_t beats;
    int error_beats [$];
    int error_blocks [$];
    if (fill) begin
      random_bytes(BLOCK_BYTES * blocks, data);
      memory.load(address, data);
    end
    memory.fetch(address, BLOCK_BYTES * blocks, data);
    for (int beat = 0; beat < 16 * blocks; beat++)
      if (memory.read_error.exists((address >> 5) + beat)) begin
        error_beats.push_back(beat);
        error_blocks.push_back(beat / 16);
      end
    protect(data, blocks, app_tag, ref_tag, error_blocks, stream);
    transmit_beats(stream, 5'(tag), blocks, error_beats, beats);
    take_slot();
    prepared_stream_[slot] = stream;
    prepared_beats_[slot] = beats;
    prepared_memory_error_[slot] = error_beats.size() > 0;
    prepared_scripted_[slot] = 1'b0;
    return command_word(2'd1, 5'(tag), 15'(blocks), app_tag, ref_tag, address[47:0], 3'b000, 16'h0);
  endfunction

  // The receive buffer is filled with other data first, so that a missing write shows.
  function automatic logic [127:0] prepare_receive(int tag, int blocks, longint address, logic [2:0] checks);
    logic [15:0] app_tag = 16'(random32());
    logic [31:0] ref_tag = random32();
    return prepare_receive_tags(tag, blocks, address, checks, app_tag, ref_tag);
  endfunction

  function automatic logic [127:0] prepare_receive_tags(int tag, int blocks, longint address, logic [2:0] checks,
                                                        logic [15:0] app_tag, logic [31:0] ref_tag);
    byte_queue_t data;
    byte_queue_t stream;
    int no_errors [$];
    logic [15:0] first = next_psn;
    random_bytes(BLOCK_BYTES * blocks, data);
    memory.load(address, data);
    random_bytes(BLOCK_BYTES * blocks, data);
    protect(data, blocks, app_tag, ref_tag, no_errors, stream);
    next_psn = next_psn + 16'(packet_count(blocks));
    take_slot();
    prepared_stream_[slot] = stream;
    prepared_beats_[slot] = {};
    prepared_memory_error_[slot] = 1'b0;
    for (int block = 0; block < blocks; block++)
      if (memory.write_error.exists((address >> 5) + 16 * block))
        prepared_memory_error_[slot] = 1'b1;
    prepared_scripted_[slot] = 1'b0;
    return command_word(2'd2, 5'(tag), 15'(blocks), app_tag, ref_tag, address[47:0], checks, first);
  endfunction

  task automatic transmit(input int tag, input int blocks, input longint address);
    submit(prepare_transmit(tag, blocks, address, 1'b1), 1'b1, -1);
  endtask

  task automatic receive(input int tag, input int blocks, input longint address);
    submit(prepare_receive(tag, blocks, address, 3'b111), 1'b1, -1);
  endtask

  // COMMAND HANDSHAKE
  function automatic void command_accepted(command_t command);
    logic [127:0] word = command.word;
    int tag = word[9:5];
    int status = -1;
    if (tag >= NUM_CMDS)
      status = STATUS_BAD_TAG;
    else if (word[1:0] == 2'd0 || word[1:0] == 2'd3 || word[24:10] == 15'd0)
      status = STATUS_BAD_COMMAND;
    else if (open_[tag])
      status = STATUS_TAG_BUSY;
    if (command.expected_reject != status)
      fail($sformatf("bench: command %h classified as %0d, test expects %0d", word, status,
                     command.expected_reject));
    if (status >= 0) begin
      rejects.push_back('{tag: 5'(tag), status: status});
      return;
    end
    if (command.slot < 0) begin
      fail($sformatf("bench: command %h accepted without preparation", word));
      return;
    end
    open_[tag] = 1'b1;
    receive_[tag] = word[1:0] == 2'd2;
    blocks_[tag] = word[24:10];
    app_[tag] = word[40:25];
    ref_[tag] = word[72:41];
    checks_[tag] = word[4:2];
    first_psn_[tag] = word[88:73];
    address_[tag] = {word[127:89], 9'h0};
    accepted_cycle_[tag] = core_cycle;
    stream_[tag] = prepared_stream_[command.slot];
    tx_expected_[tag] = prepared_beats_[command.slot];
    tx_position_[tag] = 0;
    tx_packets_[tag] = 0;
    tx_packet_bytes_[tag] = {};
    tx_cut_[tag] = 1'b0;
    next_verdict_[tag] = 0;
    verdict_limit_[tag] = 32768;
    memory_error_[tag] = prepared_memory_error_[command.slot];
    protection_error_[tag] = 1'b0;
    abortable_[tag] = fab_in_reset;
    scripted_[tag] = prepared_scripted_[command.slot];

    // Responses to bursts of commands that a reset dropped do not count for a new command on the same buffer.
    if (receive_[tag])
      for (int block = 0; block < blocks_[tag]; block++)
        void'(memory.take_responses(address_[tag] + BLOCK_BYTES * block));
    if (receive_[tag])
      for (int index = 0; index < packet_count(blocks_[tag]); index++) begin
        logic [15:0] psn = first_psn_[tag] + 16'(index);
        psn_owner[psn] = 5'(tag);
        psn_state[psn] = 2'd0;
        if (!scripted_[tag])
          pending.push_back(int'(psn));
      end
  endfunction

  // TRANSMIT CHECK
  function automatic bit cut_off_beat(int tag, beat_t beat);
    byte_queue_t bytes = tx_packet_bytes_[tag];
    logic [31:0] icrc = crc32(bytes, 0, bytes.size());
    return beat.keep == 32'hF && beat.last && beat.user[22:21] == 2'b11 && beat.user[31:23] == '0
           && beat.user[4:0] == 5'(tag) && beat.user[20:5] == 16'(tx_packets_[tag])
           && beat.data[31:0] == ~icrc;
  endfunction

  function automatic void transmit_beat(beat_t beat);
    int tag = beat.user[4:0];
    if (!open_[tag] || receive_[tag] || tx_cut_[tag]) begin
      fail($sformatf("tx_axis beat for tag %0d, which has no open transmit command", tag));
      return;
    end
    if (abortable_[tag] && cut_off_beat(tag, beat)) begin
      tx_cut_[tag] = 1'b1;
      cut_off_count++;
      return;
    end
    if (tx_position_[tag] >= tx_expected_[tag].size()) begin
      fail($sformatf("tx_axis beat beyond the end of the command with tag %0d", tag));
      return;
    end
    if (!beat_equal(beat, tx_expected_[tag][tx_position_[tag]])) begin
      fail($sformatf("tx_axis beat %0d of tag %0d: seen keep %h last %0d user %h data %h, expected keep %h last %0d user %h data %h",
                     tx_position_[tag], tag, beat.keep, beat.last, beat.user, beat.data,
                     tx_expected_[tag][tx_position_[tag]].keep, tx_expected_[tag][tx_position_[tag]].last,
                     tx_expected_[tag][tx_position_[tag]].user, tx_expected_[tag][tx_position_[tag]].data));
    end
    tx_position_[tag]++;
    if (beat.last) begin
      tx_packets_[tag]++;
      tx_packet_bytes_[tag] = {};
    end else begin
      for (int i = 0; i < 32; i++)
        tx_packet_bytes_[tag].push_back(beat.data[8*i +: 8]);
    end
  endfunction

  // RECEIVE RULES
  function automatic bit command_covers(int tag, logic [15:0] psn);
    return tag < NUM_CMDS && open_[tag] && receive_[tag] && core_cycle >= accepted_cycle_[tag] + 4
           && 16'(psn - first_psn_[tag]) < 16'(packet_count(blocks_[tag]));
  endfunction

  // The head lies between min_head (every earlier slot freed) and max_head (first PSN not accepted good). A bad
  // copy in flight holds no slot for the decisions that follow it, because its release applies to the very next
  // packet. A PSN 32 ahead of min_head but not of max_head meets the window edge while the head moves, so it may
  // be out of window or accepted.
  function automatic int expected_result(int tag, logic [15:0] psn, bit good);
    logic [15:0] nearest;
    logic [15:0] farthest;
    int decision;
    while (psn_state[max_head] == 2'd2 && max_head != next_psn)
      max_head++;
    nearest = psn - max_head;
    farthest = psn - min_head;

    // an accepted PSN: retired, or held by its own command; both are duplicates
    if (psn_state[psn] == 2'd2) begin
      if (psn_owner[psn] == tag || farthest >= 16'd32768)
        return RESULT_DUPLICATE;
      fail($sformatf("bench: PSN %0d sent with another tag while it may not have retired", psn));
    end
    if (psn_state[psn] == 2'd3)
      fail($sformatf("bench: PSN %0d sent while a copy at the window edge is in flight", psn));
    if (nearest >= 16'd32768) begin
      if (farthest >= 16'd32768)
        return RESULT_DUPLICATE;
      fail($sformatf("bench: PSN %0d behind the head %0d but not accepted", psn, max_head));
    end
    if (nearest >= 16'd32)
      return RESULT_WINDOW;
    if (!command_covers(tag, psn))
      decision = RESULT_NO_COMMAND;
    else
      decision = good ? RESULT_ACCEPTED : RESULT_BAD;
    if (farthest >= 16'd32) begin
      if (decision != RESULT_ACCEPTED)
        fail($sformatf("bench: PSN %0d sent with the head between %0d and %0d", psn, min_head, max_head));
      return RESULT_EDGE;
    end
    return decision;
  endfunction

  function automatic void first_beat(packet_t packet);
    int result = expected_result(packet.tag, packet.psn, packet.good);
    if (packet.file_result >= 0 && packet.file_result != result)
      fail($sformatf("bench and model differ on the result of PSN %0d: %0d against %0d", packet.psn, result,
                     packet.file_result));
    if (result == RESULT_ACCEPTED)
      psn_state[packet.psn] = 2'd2;
    else if (result == RESULT_BAD && psn_state[packet.psn] == 2'd0)
      psn_state[packet.psn] = 2'd1;
    else if (result == RESULT_EDGE)
      psn_state[packet.psn] = 2'd3;
    psn_in_flight[packet.psn]++;
    if (results_enabled)
      results_expected.push_back('{tag: packet.tag, psn: packet.psn, result: result});
    else
      packet_resolved(packet.psn, result);
  endfunction

  // The transport acknowledges on results 0 and 1 and sends again on the others.
  function automatic void packet_resolved(logic [15:0] psn, int result);
    psn_in_flight[psn]--;
    result_count[result]++;
    result_total[result]++;
    if (result == RESULT_ACCEPTED) begin
      psn_state[psn] = 2'd2;
      foreach (pending[i])
        if (pending[i] == int'(psn)) begin
          pending.delete(i);
          break;
        end
    end else if (psn_state[psn] != 2'd2) begin
      psn_state[psn] = 2'd0;
    end
  endfunction

  function automatic void advance_head(logic [15:0] psn);
    if (16'(psn - min_head) < 16'd32768)
      min_head = psn;
  endfunction

  // Packets are built from the command's stream; a fault changes one copy.
  function automatic void build_packet(int tag, logic [15:0] psn, int fault, ref packet_t packet);
    int index = 16'(psn - first_psn_[tag]);
    int length = packet_length(blocks_[tag], index);
    byte_queue_t stream = stream_[tag];
    logic [31:0] user = {11'h0, psn, 5'(tag)};
    packet.tag = 5'(tag);
    packet.psn = psn;
    packet.good = fault == FAULT_NONE;
    packet.file_result = -1;
    packet.beats = {};
    if (fault == FAULT_PAYLOAD)
      stream[PACKET_BYTES * index + 40] ^= 8'h10;

    // A packet longer or shorter than its PSN's share of the stream, with a correct ICRC over what it carries.
    if (fault == FAULT_LONG || fault == FAULT_EXTRA || fault == FAULT_SHORT) begin
      byte_queue_t resized;
      int size = length + (fault == FAULT_LONG ? 2048 : (fault == FAULT_EXTRA ? 8 : -8));
      for (int i = 0; i < size; i++)
        resized.push_back(i < length ? stream[PACKET_BYTES * index + i] : byte'(random32()));
      packet_beats(resized, 0, size, user, packet.beats);
    end else begin
      packet_beats(stream, PACKET_BYTES * index, length, user, packet.beats);
    end
    if (fault == FAULT_ICRC) begin
      int last = packet.beats.size() - 1;
      packet.beats[last].data[8 * ((length % 32) + 1) +: 8] ^= 8'h01;
    end
    if (fault == FAULT_KEEP)
      packet.beats[1].keep = 32'h7FFF_FFFF;
    if (fault == FAULT_PAYLOAD)
      packet.good = 1'b0;
  endfunction

  function automatic bit eligible(int psn);
    int tag = psn_owner[psn];
    return !psn_hold[psn] && psn_in_flight[psn] == 0 && psn_state[psn] == 2'd0 && command_covers(tag, 16'(psn))
           && 16'(16'(psn) - min_head) < 16'd32;
  endfunction

  function automatic bit choose_packet(ref packet_t packet);
    int choices [$];
    int psn;
    int fault = FAULT_NONE;
    if (scripted.size() > 0) begin
      packet = scripted.pop_front();
      return 1'b1;
    end
    foreach (pending[i])
      if (eligible(pending[i]))
        choices.push_back(pending[i]);
    if (choices.size() == 0)
      return 1'b0;
    psn = choices[random_below(choices.size())];
    if (psn_fault.exists(psn)) begin
      fault = psn_fault[psn];
      psn_fault.delete(psn);
    end
    build_packet(psn_owner[psn], 16'(psn), fault, packet);
    return 1'b1;
  endfunction

  // COMPLETIONS
  function automatic void check_receive_done(int tag);
    byte_queue_t data;
    byte_queue_t written;
    byte_queue_t stream = stream_[tag];
    if (next_verdict_[tag] != blocks_[tag])
      fail($sformatf("receive tag %0d completed after %0d of %0d verdicts", tag, next_verdict_[tag], blocks_[tag]));
    for (int block = 0; block < blocks_[tag]; block++)
      if (memory.take_responses(address_[tag] + BLOCK_BYTES * block) != 1)
        fail($sformatf("receive tag %0d completed before the write response of block %0d", tag, block));
    strip(stream, data);
    memory.fetch(address_[tag], BLOCK_BYTES * blocks_[tag], written);
    for (int i = 0; i < data.size(); i++)
      if (written[i] != data[i]) begin
        fail($sformatf("receive tag %0d: memory byte %0d at %h is %h, expected %h", tag, i, address_[tag] + i,
                       written[i], data[i]));
        break;
      end
  endfunction

  function automatic void command_completed(logic [127:0] word);
    int tag = word[6:2];
    int status = word[9:7];
    int expected;
    if (word[127:11] != '0)
      fail($sformatf("command completion %h has bits set above bit 10", word));
    status_count[status]++;
    if (status >= STATUS_TAG_BUSY) begin
      foreach (rejects[i])
        if (rejects[i].tag == tag && rejects[i].status == status) begin
          rejects.delete(i);
          return;
        end
      fail($sformatf("unexpected rejection %h (tag %0d, status %0d)", word, tag, status));
      return;
    end
    if (!open_[tag]) begin
      fail($sformatf("command completion %h for tag %0d, which is not open", word, tag));
      return;
    end
    if (word[10] != receive_[tag])
      fail($sformatf("command completion %h has the wrong direction", word));
    if (!receive_[tag]) begin
      expected = tx_cut_[tag] ? STATUS_ABORTED : (memory_error_[tag] ? STATUS_MEMORY : STATUS_OK);
      if (!tx_cut_[tag] && tx_position_[tag] != tx_expected_[tag].size())
        fail($sformatf("transmit tag %0d completed after %0d of %0d beats", tag, tx_position_[tag],
                       tx_expected_[tag].size()));
      tx_done.push_back(core_cycle);
    end else begin
      expected = memory_error_[tag] ? STATUS_MEMORY : (protection_error_[tag] ? STATUS_PROTECTION : STATUS_OK);
      if (abortable_[tag] && status == STATUS_ABORTED) begin
        expected = STATUS_ABORTED;
        for (int index = 0; index < packet_count(blocks_[tag]); index++) begin
          logic [15:0] psn = first_psn_[tag] + 16'(index);
          if (psn_state[psn] != 2'd2)
            fail($sformatf("aborted receive tag %0d completed before its PSN %0d was accepted", tag, psn));
        end
      end else
        check_receive_done(tag);
      rx_done.push_back(core_cycle);
    end
    if (status != expected)
      fail($sformatf("command tag %0d completed with status %0d, expected %0d", tag, status, expected));
    open_[tag] = 1'b0;
    if (reuse_tag == tag) begin
      commands.push_front(reuse_command);
      reuse_tag = -1;
    end
  endfunction

  function automatic void verdict_seen(logic [127:0] word);
    int tag = word[6:2];
    int block = word[21:7];
    logic [127:0] expected;
    byte_queue_t stream;
    if (!open_[tag] || !receive_[tag]) begin
      fail($sformatf("verdict %h for tag %0d, which has no open receive command", word, tag));
      return;
    end
    if (block != next_verdict_[tag] && !(abortable_[tag] && block > next_verdict_[tag])) begin
      fail($sformatf("verdict of block %0d of tag %0d, expected block %0d", block, tag, next_verdict_[tag]));
      return;
    end
    if (block >= verdict_limit_[tag])
      fail($sformatf("verdict of block %0d of tag %0d, whose data was discarded after a fab reset", block, tag));
    stream = stream_[tag];
    expected = verdict_word(5'(tag), block, stream, app_[tag], ref_[tag], checks_[tag]);
    if (word != expected)
      fail($sformatf("verdict of block %0d of tag %0d is %h, expected %h", block, tag, word, expected));
    next_verdict_[tag] = block + 1;
    if (word[24:22] != 3'b000)
      protection_error_[tag] = 1'b1;
    guard_error_count += word[22];
    app_error_count += word[23];
    ref_error_count += word[24];
    advance_head(first_psn_[tag] + 16'((EXTENDED_BYTES * block + EXTENDED_BYTES - 1) / PACKET_BYTES));
  endfunction

  function automatic void completion_seen(logic [127:0] word);
    result_t expected;
    case (word[1:0])
      2'd1: verdict_seen(word);
      2'd2: begin
        if (word[10] && word[9:7] < 3'd4 && open_[word[6:2]] && receive_[word[6:2]])
          advance_head(first_psn_[word[6:2]] + 16'(packet_count(blocks_[word[6:2]])));
        command_completed(word);
      end
      2'd3: begin
        if (results_expected.size() == 0) begin
          fail($sformatf("packet result %h with no packet outstanding", word));
          return;
        end
        expected = results_expected.pop_front();
        if (expected.result == RESULT_EDGE && (word[25:23] == 3'(RESULT_ACCEPTED) || word[25:23] == 3'(RESULT_WINDOW))) begin
          expected.result = word[25:23];
          edge_result = expected.result;
        end
        if (word != result_word(expected.tag, expected.psn, 3'(expected.result))) begin
          fail($sformatf("packet result %h (PSN %0d, result %0d), expected PSN %0d result %0d", word, word[22:7],
                         word[25:23], expected.psn, expected.result));

          // After a wrong result the packet is sent again, so that the run goes on to its later cases.
          if (expected.result == RESULT_ACCEPTED || expected.result == RESULT_EDGE)
            psn_state[expected.psn] = 2'd0;
          psn_in_flight[expected.psn]--;
          if (word[25:23] <= 3'(RESULT_NO_COMMAND)) begin
            result_count[word[25:23]]++;
            result_total[word[25:23]]++;
          end
          return;
        end
        packet_resolved(expected.psn, expected.result);
      end
      default: fail($sformatf("completion %h of kind 0", word));
    endcase
  endfunction

  // CORE SIDE PORTS
  // Payloads are random while valid is low. Handshakes are taken first, in the order command, transmit, receive, completion, then the next values are
  // driven, so that a completion handshake and a command offered in the next cycle meet as the rules say.
  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    if (scrambling) begin
      sending_active = 1'b0;
    end else if (!core_rst_n) begin
      cmd_valid <= 1'b0;
      rx_axis_tvalid <= 1'b0;
      tx_axis_tready <= 1'b0;
      cpl_ready <= 1'b0;
    end else begin
      if (cmd_valid && cmd_ready) begin
        command_accepted(commands.pop_front());
      end
      if (tx_axis_tvalid && tx_axis_tready && judge)
        transmit_beat('{last: tx_axis_tlast, user: tx_axis_tuser, keep: tx_axis_tkeep, data: tx_axis_tdata});
      if (rx_axis_tvalid && rx_axis_tready) begin
        if (sending_index == 0)
          first_beat(sending);
        sending_index++;
        if (sending_index == sending.beats.size())
          sending_active = 1'b0;
      end
      if (cpl_valid && cpl_ready && judge)
        completion_seen(cpl_data);

      if (!cmd_valid || cmd_ready) begin
        if (commands.size() > 0 && chance(cmd_valid_percent)) begin
          cmd_valid <= 1'b1;
          cmd_data <= commands[0].word;
        end else begin
          cmd_valid <= 1'b0;
          if (!quiet)
            cmd_data <= {random32(), random32(), random32(), random32()};
        end
      end
      tx_axis_tready <= !tx_ready_hold && chance(tx_ready_percent)
                        && !(last_beat_hold_tag >= 0 && open_[last_beat_hold_tag]
                             && tx_position_[last_beat_hold_tag] == tx_expected_[last_beat_hold_tag].size() - 1);
      cpl_ready <= !cpl_ready_hold && chance(cpl_ready_percent);
      if (!rx_axis_tvalid || rx_axis_tready) begin
        if (!sending_active && choose_packet(sending)) begin
          sending_active = 1'b1;
          sending_index = 0;
        end
        if (sending_active && chance(rx_valid_percent)) begin
          rx_axis_tvalid <= 1'b1;
          rx_axis_tdata <= sending.beats[sending_index].data;
          rx_axis_tkeep <= sending.beats[sending_index].keep;
          rx_axis_tlast <= sending.beats[sending_index].last;
          rx_axis_tuser <= sending.beats[sending_index].user;
        end else begin
          rx_axis_tvalid <= 1'b0;
          if (!quiet) begin
            rx_axis_tdata <= random_beat();
            rx_axis_tkeep <= random32();
            rx_axis_tlast <= random32();
            rx_axis_tuser <= random32();
          end
        end
      end
    end
  end

  // RESET STATE OF THE TRANSPORT
  // The transport shares core_rst_n, so it forgets every command and packet with the engine.
  function automatic void transport_reset();
    for (int tag = 0; tag < 32; tag++) begin
      open_[tag] = 1'b0;
      abortable_[tag] = 1'b0;
    end
    commands.delete();
    rejects.delete();
    pending.delete();
    scripted.delete();
    results_expected.delete();
    psn_fault.delete();
    for (int psn = 0; psn < 65536; psn++) begin
      psn_state[psn] = 2'd0;
      psn_in_flight[psn] = 0;
      psn_hold[psn] = 1'b0;
    end
    min_head = 16'h0;
    max_head = 16'h0;
    next_psn = 16'h0;
    sending_active = 1'b0;
    sending_index = 0;
    reuse_tag = -1;
  endfunction

  // CORE SIDE QUIET DURING RESETS
  // Ports served by a domain in reset must not move: judged from the minimum reset length on, when every
  // synchronizer has seen the reset, until the pin rises.
  int core_low_cycles;
  int fab_low_cycles_core;

  always @(posedge core_clk) begin
    core_low_cycles = core_rst_n ? 0 : core_low_cycles + 1;
    fab_low_cycles_core = fab_rst_n ? 0 : fab_low_cycles_core + 1;
    if (judge && core_low_cycles > 4 && (cmd_ready || rx_axis_tready || tx_axis_tvalid || cpl_valid))
      fail("a core port moves while core_rst_n is low");
    if (judge && fab_low_cycles_core > 12 && cmd_valid && cmd_ready)
      fail("a command was accepted while fab_rst_n is low");
  end

  // RESETS
  task automatic hold_reset();
    int core_edges = 0;
    int fab_edges = 0;
    fork
      begin
        while (core_edges < 16) begin
          @(posedge core_clk);
          core_edges++;
        end
      end
      begin
        while (fab_edges < 16) begin
          @(posedge fab_clk);
          fab_edges++;
        end
      end
    join
  endtask

  // Domains leave reset three of their own cycles after the pin rises.
  task automatic leave_core_reset();
    repeat (3) @(posedge core_clk);
  endtask

  task automatic leave_fab_reset();
    repeat (3) @(posedge fab_clk);
  endtask

  task automatic reset_both();
    $display("BENCH NOTE %0.1f ns: both resets", $realtime);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    transport_reset();
    hold_reset();
    #(0.3 * core_period);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
  endtask

  task automatic core_reset(input int extra_ns);
    $display("BENCH NOTE %0.1f ns: core reset", $realtime);
    core_rst_n = 1'b0;
    transport_reset();
    fork
      begin
        repeat (16) @(posedge fab_clk);
        memory.start_drain_window();
      end
      begin
        hold_reset();
        #(extra_ns);
      end
    join
    core_rst_n = 1'b1;
    fork
      begin
        wait (cmd_ready);
        memory.drain_window = 1'b0;
      end
    join_none
  endtask

  // A fab reset aborts every open command; the fabric forgets what it held.
  task automatic fab_reset();
    $display("BENCH NOTE %0.1f ns: fab reset", $realtime);
    fab_rst_n = 1'b0;
    fab_in_reset = 1'b1;
    for (int tag = 0; tag < NUM_CMDS; tag++)
      if (open_[tag]) begin
        abortable_[tag] = 1'b1;
        if (receive_[tag])
          memory.forbid(address_[tag], BLOCK_BYTES * blocks_[tag]);
      end
    hold_reset();
    fab_rst_n = 1'b1;
    fork
      begin
        wait_cycles(8);
        fab_in_reset = 1'b0;
      end
    join_none
  endtask

  // WAITING
  function automatic bit transport_quiet();
    for (int tag = 0; tag < 32; tag++)
      if (open_[tag])
        return 1'b0;
    return commands.size() == 0 && rejects.size() == 0 && results_expected.size() == 0 && pending.size() == 0
           && scripted.size() == 0 && !sending_active;
  endfunction

  task automatic wait_quiet(input string step);
    longint start = core_cycle;
    $display("BENCH NOTE %0.1f ns: %s", $realtime, step);
    while (!transport_quiet()) begin
      @(posedge core_clk);
      if (core_cycle - start > 60000) begin
        fail($sformatf("%s does not finish: %0d commands queued, %0d packets pending, %0d results owed", step,
                       commands.size(), pending.size(), results_expected.size()));
        for (int tag = 0; tag < 32; tag++)
          if (open_[tag])
            $display("  tag %0d open, receive %0d, %0d of %0d beats, %0d verdicts", tag, receive_[tag],
                     tx_position_[tag], tx_expected_[tag].size(), next_verdict_[tag]);
        finish_run();
      end
    end
    repeat (4) @(posedge core_clk);
    if (cpl_valid && !cpl_ready_hold)
      fail($sformatf("%s: completion %h left over", step, cpl_data));
  endtask

  task automatic wait_result(input logic [15:0] psn);
    longint start = core_cycle;
    while (psn_in_flight[psn] != 0 || (sending_active && sending.psn == psn) || scripted.size() > 0) begin
      @(posedge core_clk);
      if (core_cycle - start > 20000) begin
        fail($sformatf("no packet result for PSN %0d", psn));
        finish_run();
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Every scripted packet has passed the rx_axis handshake.
  task automatic wait_sent();
    while (scripted.size() > 0 || sending_active)
      @(posedge core_clk);
  endtask

  task automatic wait_results();
    longint start = core_cycle;
    wait_sent();
    while (results_expected.size() > 0) begin
      @(posedge core_clk);
      if (core_cycle - start > 20000) begin
        fail($sformatf("%0d packet results never come", results_expected.size()));
        finish_run();
      end
    end
  endtask

  // A receive command is open, and its packets are taken, from the fourth cycle after its handshake.
  task automatic wait_open(input int tag);
    wait (open_[tag]);
    wait_cycles(8);
  endtask

  // Head PSN from the STATUS register. The head never moves back, so the value read is a lower bound from then on.
  task automatic wait_head(input logic [15:0] psn);
    logic [31:0] status;
    int polls = 0;
    ahb.read(CSR_STATUS, status);
    while (status[21:6] != psn) begin
      polls++;
      if (polls > 400) begin
        fail($sformatf("the head stays at %0d, expected %0d", status[21:6], psn));
        finish_run();
      end
      wait_cycles(2);
      ahb.read(CSR_STATUS, status);
    end
    advance_head(psn);
  endtask

  function automatic void hold_packets(logic [127:0] word, bit hold);
    for (int index = 0; index < packet_count(word[24:10]); index++)
      psn_hold[16'(word[88:73] + 16'(index))] = hold;
  endfunction

  // Regions gated per the STATUS register.
  task automatic wait_gated(input string step);
    logic [31:0] status;
    int polls = 0;
    status = 32'hFFFF_FFFF;
    while (status[25:22] != 4'b0000) begin
      wait_cycles(40);
      ahb.read(CSR_STATUS, status);
      polls++;
      if (polls > 200) begin
        fail($sformatf("%s: the regional clocks never all stop (STATUS %h)", step, status));
        finish_run();
      end
    end
  endtask

  // CSR COUNTERS
  task automatic check_counters();
    ahb.check(CSR_ICRC_ERRORS, result_count[RESULT_BAD], '1);
    ahb.check(CSR_DUPLICATES, result_count[RESULT_DUPLICATE], '1);
    ahb.check(CSR_WINDOW_DROPS, result_count[RESULT_WINDOW], '1);
    ahb.check(CSR_NO_COMMAND, result_count[RESULT_NO_COMMAND], '1);
    ahb.check(CSR_GUARD_ERRORS, guard_error_count, '1);
    ahb.check(CSR_APP_ERRORS, app_error_count, '1);
    ahb.check(CSR_REF_ERRORS, ref_error_count, '1);
    ahb.check(CSR_MEMORY_ERRORS, memory_error_count, '1);
  endtask

  task automatic clear_counters();
    for (logic [7:0] address = CSR_ICRC_ERRORS; address <= CSR_MEMORY_ERRORS; address += 8'h4) begin
      ahb.write(address, 32'h1234_5678);
      ahb.check(address, 32'h0, '1);
    end
    for (int i = 0; i < 5; i++)
      result_count[i] = 0;
    guard_error_count = 0;
    app_error_count = 0;
    ref_error_count = 0;
    memory_error_count = 0;
  endtask

  // SCRIPTED PACKETS
  task automatic send_packet(input int tag, input logic [15:0] psn, input int fault);
    packet_t packet;
    build_packet(tag, psn, fault, packet);
    scripted.push_back(packet);
  endtask

  // A packet for a tag with no receive command: every field is made up, and the result is no command.
  task automatic send_stray(input int tag, input logic [15:0] psn);
    packet_t packet;
    byte_queue_t stream;
    random_bytes(1040, stream);
    packet.tag = 5'(tag);
    packet.psn = psn;
    packet.good = 1'b1;
    packet.file_result = -1;
    packet.beats = {};
    packet_beats(stream, 0, 1024, {11'h0, psn, 5'(tag)}, packet.beats);
    scripted.push_back(packet);
  endtask

  // VECTOR CASES
  logic [127:0] vector_tx_command [0:0];
  logic [255:0] vector_tx_memory [0:127];
  logic [323:0] vector_tx_beats [0:134];
  logic [127:0] vector_rx_command [0:0];
  logic [255:0] vector_rx_memory [0:127];
  logic [323:0] vector_rx_packets [0:255];
  logic [127:0] vector_rx_completions [0:15];

  task automatic vector_cases();
    byte_queue_t data;
    byte_queue_t stream;
    byte_queue_t image;
    logic [127:0] word;
    int tag;
    longint address;
    packet_t packet;
    logic [127:0] file_results [$];
    logic [127:0] file_verdicts [$];
    logic [127:0] file_completion;
    int beat_index;

    $readmemh("tests/cases/tx_4k_command.hex", vector_tx_command);
    $readmemh("tests/cases/tx_4k_memory.hex", vector_tx_memory);
    $readmemh("tests/cases/tx_4k_beats.hex", vector_tx_beats);
    $readmemh("tests/cases/rx_4k_command.hex", vector_rx_command);
    $readmemh("tests/cases/rx_4k_memory.hex", vector_rx_memory);
    $readmemh("tests/cases/rx_4k_packets.hex", vector_rx_packets);
    $readmemh("tests/cases/rx_4k_completions.hex", vector_rx_completions);

    // transmit: the bench's own protect and segment against the model
    word = vector_tx_command[0];
    tag = word[9:5];
    address = {word[127:89], 9'h0};
    for (int beat = 0; beat < 128; beat++)
      for (int i = 0; i < 32; i++)
        data.push_back(vector_tx_memory[beat][8*i +: 8]);
    memory.load(address, data);
    void'(prepare_transmit_tags(tag, word[24:10], address, 1'b0, word[40:25], word[72:41]));
    if (prepared_beats_[slot].size() != 135)
      fail($sformatf("bench makes %0d transmit beats of 4 KiB, the model 135", prepared_beats_[slot].size()));
    for (int beat = 0; beat < 135 && beat < prepared_beats_[slot].size(); beat++)
      if (prepared_beats_[slot][beat] != beat_t'(vector_tx_beats[beat][320:0]))
        fail($sformatf("bench and model differ on transmit beat %0d: %h against %h", beat, prepared_beats_[slot][beat],
                       vector_tx_beats[beat][320:0]));
    prepared_beats_[slot] = {};
    for (int beat = 0; beat < 135; beat++)
      prepared_beats_[slot].push_back(beat_t'(vector_tx_beats[beat][320:0]));
    submit(word, 1'b1, -1);

    // receive: the bench's own ICRC check, strip and verdicts against the model
    word = vector_rx_command[0];
    tag = word[9:5];
    address = {word[127:89], 9'h0};
    random_bytes(4096, data);
    memory.load(address, data);
    stream = {};
    for (int i = 0; i < EXTENDED_BYTES * 8; i++)
      stream.push_back(8'h00);
    foreach (vector_rx_completions[i])
      case (vector_rx_completions[i][1:0])
        2'd1: file_verdicts.push_back(vector_rx_completions[i]);
        2'd2: file_completion = vector_rx_completions[i];
        2'd3: file_results.push_back(vector_rx_completions[i]);
        default: fail("bench: completion of kind 0 in the vector file");
      endcase
    beat_index = 0;
    for (int count = 0; count < file_results.size(); count++) begin
      byte_queue_t received;
      beat_t beat;
      int index;
      received = {};
      packet.beats = {};
      do begin
        beat = beat_t'(vector_rx_packets[beat_index][320:0]);
        beat_index++;
        packet.beats.push_back(beat);
        for (int i = 0; i < 32; i++)
          if (beat.keep[i])
            received.push_back(beat.data[8*i +: 8]);
      end while (!beat.last);
      packet.tag = beat.user[4:0];
      packet.psn = beat.user[20:5];
      packet.good = crc32(received, 0, received.size() - 4) == {received[received.size() - 1],
                    received[received.size() - 2], received[received.size() - 3], received[received.size() - 4]};
      packet.file_result = file_results[count][25:23];
      if (file_results[count][22:7] != packet.psn)
        fail("bench: vector packets and results out of step");
      index = packet.psn - word[88:73];
      if (packet.good)
        for (int i = 0; i < received.size() - 4; i++)
          stream[PACKET_BYTES * index + i] = received[i];
      scripted.push_back(packet);
    end
    next_psn = word[88:73] + 16'd5;
    strip(stream, image);
    for (int beat = 0; beat < 128; beat++)
      for (int i = 0; i < 32; i++)
        if (image[32 * beat + i] != vector_rx_memory[beat][8*i +: 8])
          fail($sformatf("bench and model differ on receive memory beat %0d", beat));
    for (int block = 0; block < 8; block++)
      if (verdict_word(5'(tag), block, stream, word[40:25], word[72:41], word[4:2]) != file_verdicts[block])
        fail($sformatf("bench and model differ on the verdict of block %0d", block));
    if (completion_word(5'(tag), 3'd2, 1'b1) != file_completion)
      fail("bench and model differ on the receive command completion");
    take_slot();
    prepared_stream_[slot] = stream;
    prepared_beats_[slot] = {};
    prepared_memory_error_[slot] = 1'b0;
    prepared_scripted_[slot] = 1'b1;
    submit(word, 1'b1, -1);

    // Each packet goes after the result of the one before, so the results follow the model's order.
    begin
      packet_t queued [$];
      queued = scripted;
      scripted.delete();
      wait (open_[tag]);
      wait_cycles(8);
      foreach (queued[i]) begin
        scripted.push_back(queued[i]);
        wait_result(queued[i].psn);
      end
    end
    wait_quiet("vector cases");
  endtask

  // WORKLOAD
  task automatic test_workload();
    int transfers = 16;
    longint tx_start;
    longint rx_start;
    logic [31:0] status;

    vector_cases();
    memory.read_latency = 50;
    memory.write_latency = 20;
    tx_done.delete();
    rx_done.delete();
    fork
      for (int i = 0; i < transfers; i++) begin
        int tag;
        take_tag(0, NUM_CMDS / 2 - 1, tag);
        transmit(tag, 8, 48'h1000_0000 + 4096 * i);
      end
      for (int i = 0; i < transfers; i++) begin
        int tag;
        take_tag(NUM_CMDS / 2, NUM_CMDS - 1, tag);
        receive(tag, 8, 48'h2000_0000 + 4096 * i);
      end
    join
    wait_quiet("workload");
    if (tx_done.size() != transfers || rx_done.size() != transfers)
      fail("workload lost a completion");
    else begin
      $display("FIGURE tx_cycles_per_4k %0d", (tx_done[transfers - 1] - tx_done[3]) / (transfers - 4));
      $display("FIGURE rx_cycles_per_4k %0d", (rx_done[transfers - 1] - rx_done[3]) / (transfers - 4));
    end

    // idle window, every region gated, the ring idle and every idle input held
    ring.valid_percent = 0;
    ring.idle_data = 1'b1;
    quiet = 1'b1;
    memory.quiet = 1'b1;
    ahb.quiet = 1'b1;
    wait_gated("workload idle");
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    wait_cycles(1000);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    ahb.read(CSR_STATUS, status);
    if (status[25:22] != 4'b0000)
      fail($sformatf("a regional clock runs in the idle window (STATUS %h)", status));
  endtask

  // ERRORS
  task automatic test_errors();
    int tag;
    logic [127:0] word;
    logic [15:0] first;

    // protection errors, checked and unchecked
    for (int checked = 1; checked >= 0; checked--) begin
      word = prepare_receive(1, 8, 48'h3000_0000, checked ? 3'b111 : 3'b000);
      prepared_stream_[slot][EXTENDED_BYTES * 2 + 100] ^= 8'h04;
      prepared_stream_[slot][EXTENDED_BYTES * 4 + 515] ^= 8'h80;
      prepared_stream_[slot][EXTENDED_BYTES * 7 + 519] ^= 8'h01;
      submit(word, 1'b1, -1);
      wait_quiet("protection errors");
    end

    // bad ICRC and bad tkeep, then the good copies
    word = prepare_receive(2, 8, 48'h3001_0000, 3'b111);
    psn_fault[int'(16'(next_psn - 16'd5))] = FAULT_KEEP;
    psn_fault[int'(16'(next_psn - 16'd4))] = FAULT_ICRC;
    psn_fault[int'(16'(next_psn - 16'd2))] = FAULT_ICRC;
    submit(word, 1'b1, -1);
    wait_quiet("bad packets");

    // packet 5 valid while 4 is held, a corrupt copy of 5, then 4
    word = prepare_receive(3, 16, 48'h3002_0000, 3'b111);
    first = word[88:73];
    psn_hold[first + 4] = 1'b1;
    submit(word, 1'b1, -1);
    wait (psn_state[first + 5] == 2'd2);
    wait_result(first + 5);
    send_packet(3, first + 5, FAULT_PAYLOAD);
    wait_result(first + 5);
    psn_hold[first + 4] = 1'b0;
    wait_quiet("duplicate of a valid packet");

    // a good copy at the head and, right behind it, a copy with a payload bit error
    word = prepare_receive(4, 8, 48'h3003_0000, 3'b111);
    first = word[88:73];
    for (int i = 0; i < 5; i++)
      psn_hold[first + i] = 1'b1;
    submit(word, 1'b1, -1);
    wait (open_[4]);
    wait_cycles(8);
    send_packet(4, first, FAULT_NONE);
    send_packet(4, first, FAULT_PAYLOAD);
    wait_result(first);
    for (int i = 0; i < 5; i++)
      psn_hold[first + i] = 1'b0;
    wait_quiet("duplicate behind the head");

    // a copy of a retired packet
    send_packet(4, first + 2, FAULT_NONE);
    wait_result(first + 2);

    // out of window, with the head held
    first = next_psn;
    psn_hold[first] = 1'b1;
    psn_hold[first + 3] = 1'b1;
    psn_hold[first + 20] = 1'b1;
    for (int i = 0; i < 4; i++)
      receive(4 + i, 16, 48'h3004_0000 + 48'h2000 * i);
    wait (open_[7]);
    wait_cycles(8);
    send_packet(psn_owner[first + 32], first + 32, FAULT_NONE);
    wait_result(first + 32);

    // no command: a tag with no command, and an open tag with a PSN of another command
    send_stray(12, first + 3);
    wait_result(first + 3);
    send_packet(psn_owner[first + 20], first + 20, FAULT_NONE);
    scripted[0].tag = 5'd5;
    foreach (scripted[0].beats[i])
      scripted[0].beats[i].user[4:0] = 5'd5;
    wait_result(first + 20);
    psn_hold[first] = 1'b0;
    psn_hold[first + 3] = 1'b0;
    psn_hold[first + 20] = 1'b0;
    wait_quiet("window and no command");

    // read error on the first beat of block 0, with a clean command beside it
    memory.read_error[48'h3100_0000 >> 5] = 2'b10;
    transmit(1, 8, 48'h3100_0000);
    transmit(2, 8, 48'h3101_0000);
    memory_error_count++;
    wait_quiet("read error");

    // DECERR in the middle of packet 1, flagging packets 2 on
    memory.read_error[(48'h3102_0000 >> 5) + 16 * 2 + 5] = 2'b11;
    transmit(3, 8, 48'h3102_0000);
    memory_error_count++;
    wait_quiet("read error in mid-packet");
    memory.clear_errors();

    // write errors: SLVERR alone, DECERR with a protection error as well
    memory.write_error[(48'h3200_0000 >> 5) + 16 * 3] = 2'b10;
    receive(3, 8, 48'h3200_0000);
    memory_error_count++;
    wait_quiet("write error");
    memory.write_error[(48'h3201_0000 >> 5) + 16 * 7] = 2'b11;
    word = prepare_receive(4, 8, 48'h3201_0000, 3'b111);
    prepared_stream_[slot][EXTENDED_BYTES * 1 + 512] ^= 8'h01;
    submit(word, 1'b1, -1);
    memory_error_count++;
    wait_quiet("write and protection error");
    memory.clear_errors();

    // SLVERR on the last beat of block 4 alone, so that the burst's status comes from its last beat
    memory.read_error[(48'h3103_0000 >> 5) + 16 * 4 + 15] = 2'b10;
    transmit(1, 8, 48'h3103_0000);
    memory_error_count++;
    wait_quiet("read error on the last beat of a burst");
    memory.clear_errors();

    // reference tags that carry out of bit 15 and wrap past 2^32 within one command, both ways
    for (int i = 0; i < 2; i++) begin
      logic [31:0] ref_tag = i == 0 ? 32'h0000_7FFC : 32'hFFFF_FFFC;
      submit(prepare_transmit_tags(1, 8, 48'h3300_0000 + 48'h10000 * i, 1'b1, 16'(random32()), ref_tag), 1'b1, -1);
      submit(prepare_receive_tags(2, 8, 48'h3310_0000 + 48'h10000 * i, 3'b111, 16'(random32()), ref_tag), 1'b1, -1);
      wait_quiet("reference tag carry");
    end

    check_counters();
    clear_counters();
  endtask

  // RANDOM TRAFFIC
  task automatic random_traffic(input int count);
    for (int i = 0; i < count; i++) begin
      int tag;
      int blocks = 1 + random_below(chance(20) ? 64 : 12);
      take_tag(0, NUM_CMDS - 1, tag);
      if (chance(50))
        transmit(tag, blocks, 48'h4000_0000 + 48'h10000 * i);
      else
        receive(tag, blocks, 48'h5000_0000 + 48'h10000 * i);
      if (chance(30))
        wait_cycles(random_below(200));
    end
  endtask

  task automatic test_backpressure();
    tx_ready_percent = 50;
    cpl_ready_percent = 40;
    rx_valid_percent = 70;
    cmd_valid_percent = 50;
    memory.ready_percent = 50;
    memory.valid_percent = 60;
    memory.read_latency = 10;
    memory.write_latency = 30;
    ring.valid_percent = 50;
    fork
      random_traffic(40);
      begin
        logic [31:0] value;
        for (int i = 0; i < 60; i++) begin
          ahb.other_slave(1 + random_below(4));
          ahb.read(CSR_ID, value);
          if (value != 32'h4544_5045)
            fail($sformatf("ID reads %h behind another slave's wait states", value));
          wait_cycles(random_below(100));
        end
      end
    join
    wait_quiet("backpressure");
    tx_ready_percent = 100;
    cpl_ready_percent = 100;
    rx_valid_percent = 100;
    cmd_valid_percent = 100;
    memory.ready_percent = 100;
    memory.valid_percent = 100;
    memory.read_latency = 40;
    random_traffic(12);
    wait_quiet("backpressure released");
  endtask

  // CSR
  task automatic test_csr();
    logic [31:0] value;
    bit error;
    logic [127:0] word;

    ahb.check(CSR_ID, 32'h4544_5045, '1);
    ahb.check(CSR_CONFIG, 32'h3, 32'h3);
    ahb.check(CSR_STATUS, 32'h0, 32'h003F_FFFF);
    ahb.write(CSR_CONFIG, 32'h1);
    ahb.check(CSR_CONFIG, 32'h1, 32'h3);
    ahb.write(CSR_CONFIG, 32'h3);
    ahb.check(CSR_CONFIG, 32'h3, 32'h3);
    ahb.write(CSR_ID, 32'h0);
    ahb.check(CSR_ID, 32'h4544_5045, '1);
    ahb.write(CSR_STATUS, 32'hFFFF_FFFF);
    ahb.check(CSR_STATUS, 32'h0, 32'h003F_FFFF);
    for (int i = 0; i < 4; i++) begin
      logic [7:0] address = i == 0 ? 8'h0C : (i == 1 ? 8'h30 : (i == 2 ? 8'h80 : 8'hFC));
      ahb.write(address, 32'hDEAD_BEEF);
      ahb.check(address, 32'h0, '1);
    end

    // sizes other than a word
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb.access(1'b0, CSR_ID, 3'(size), 32'h0, value, error);
      if (!error)
        fail($sformatf("CSR read of size %0d did not return ERROR", size));
      ahb.access(1'b1, CSR_CONFIG, 3'(size), 32'h0, value, error);
      if (!error)
        fail($sformatf("CSR write of size %0d did not return ERROR", size));
    end
    ahb.check(CSR_CONFIG, 32'h3, 32'h3);

    // open contexts and head
    word = prepare_receive(6, 2, 48'h6000_0000, 3'b111);
    psn_hold[word[88:73]] = 1'b1;
    psn_hold[word[88:73] + 1] = 1'b1;
    submit(word, 1'b1, -1);
    word = prepare_receive(7, 2, 48'h6001_0000, 3'b111);
    psn_hold[word[88:73]] = 1'b1;
    psn_hold[word[88:73] + 1] = 1'b1;
    submit(word, 1'b1, -1);
    wait (open_[7]);
    wait_cycles(20);
    ahb.check(CSR_STATUS, 32'h2, 32'h003F_FFFF);
    for (int psn = 0; psn < 4; psn++)
      psn_hold[psn] = 1'b0;
    wait_quiet("open contexts");
    ahb.check(CSR_STATUS, {10'h0, 16'h4, 6'h0}, 32'h003F_FFFF);

    // counters count and clear
    word = prepare_receive(1, 8, 48'h6002_0000, 3'b111);
    psn_fault[int'(16'(next_psn - 16'd3))] = FAULT_ICRC;
    prepared_stream_[slot][EXTENDED_BYTES * 3 + 515] ^= 8'h01;
    prepared_stream_[slot][EXTENDED_BYTES * 5 + 519] ^= 8'h01;
    prepared_stream_[slot][EXTENDED_BYTES * 6 + 12] ^= 8'h01;
    submit(word, 1'b1, -1);
    wait_quiet("counter events");
    send_packet(1, next_psn - 1, FAULT_NONE);
    wait_result(next_psn - 1);
    send_stray(20, next_psn);
    wait_result(next_psn);
    memory.write_error[(48'h6003_0000 >> 5) + 16] = 2'b11;
    receive(2, 2, 48'h6003_0000);
    memory_error_count++;
    wait_quiet("memory error event");
    memory.clear_errors();
    check_counters();
    clear_counters();

    // CONFIG writes during traffic: gating off, then on
    fork
      begin
        for (int i = 0; i < 6; i++) begin
          int tag;
          take_tag(0, NUM_CMDS - 1, tag);
          if (i % 2 == 0)
            transmit(tag, 8, 48'h6100_0000 + 48'h1000 * i);
          else
            receive(tag, 8, 48'h6200_0000 + 48'h1000 * i);
        end
      end
      begin
        wait_cycles(150);
        ahb.write(CSR_CONFIG, 32'h2);
        wait_cycles(20);
        ahb.check(CSR_STATUS, {6'h0, 4'hF, 22'h0}, {6'h0, 4'hF, 22'h0});
        wait_cycles(200);
        ahb.write(CSR_CONFIG, 32'h3);
      end
    join
    wait_quiet("CONFIG during traffic");

    // packet results off
    ahb.write(CSR_CONFIG, 32'h1);
    wait_cycles(20);
    results_enabled = 1'b0;
    receive(3, 8, 48'h6300_0000);
    wait_quiet("packet results off");
    results_enabled = 1'b1;
    ahb.write(CSR_CONFIG, 32'h3);
    wait_cycles(20);
    receive(3, 4, 48'h6301_0000);
    wait_quiet("packet results on again");
    if (ring.words < 100)
      fail("the ring moved too few words");
  endtask

  // GATING
  task automatic test_gating();
    logic [127:0] word;
    logic [15:0] first;

    // one receive packet into a fully gated engine
    word = prepare_receive(1, 1, 48'h7000_0000, 3'b111);
    psn_hold[word[88:73]] = 1'b1;
    submit(word, 1'b1, -1);
    wait (open_[1]);
    wait_gated("before one packet");
    psn_hold[word[88:73]] = 1'b0;
    wait_quiet("one packet");

    // packet 0 dropped, 1 to 4 in, idle until gated, 0 again
    word = prepare_receive(2, 8, 48'h7001_0000, 3'b111);
    first = word[88:73];
    psn_hold[first] = 1'b1;
    submit(word, 1'b1, -1);
    wait (open_[2]);
    wait_cycles(8);
    send_packet(2, first, FAULT_ICRC);
    wait_result(first);
    wait (psn_state[first + 1] == 2'd2 && psn_state[first + 2] == 2'd2 && psn_state[first + 3] == 2'd2
          && psn_state[first + 4] == 2'd2);
    wait_result(first + 4);
    wait_gated("packets 1 to 4 held");
    psn_hold[first] = 1'b0;
    wait_quiet("packet 0 resent");

    // idle gaps between every receive packet
    word = prepare_receive(3, 8, 48'h7002_0000, 3'b111);
    first = word[88:73];
    for (int i = 0; i < 5; i++)
      psn_hold[first + i] = 1'b1;
    submit(word, 1'b1, -1);
    wait (open_[3]);
    for (int i = 4; i >= 0; i--) begin
      wait_gated("gap between packets");
      psn_hold[first + i] = 1'b0;
      wait (psn_state[first + i] == 2'd2);
      wait_result(first + i);
    end
    wait_quiet("packets with gaps");

    // tready and cpl_ready low across the last beat
    last_beat_hold_tag = 4;
    transmit(4, 8, 48'h7003_0000);
    wait (open_[4]);
    wait (tx_position_[4] == 134);
    cpl_ready_hold = 1'b1;
    wait_cycles(300);
    last_beat_hold_tag = -1;
    wait_cycles(300);
    cpl_ready_hold = 1'b0;
    wait_quiet("held last beat");

    // a transmit command and a receive command into a gated engine
    wait_gated("before commands");
    transmit(5, 3, 48'h7004_0000);
    receive(6, 3, 48'h7005_0000);
    wait_quiet("commands into a gated engine");
  endtask

  // RESETS
  // A command, a CSR access and a packet in the first cycle after a reset ends; the packet's tag has no command,
  // so its result is no command whatever the engine's state.
  task automatic first_cycle_accesses(input bit core, input bit fab);
    logic [31:0] value;
    int tag;
    take_tag(0, NUM_CMDS - 1, tag);
    transmit(tag, 2, 48'h8F00_0000 + 48'h1000 * tag);
    send_stray(31, next_psn + 16'd40);
    fork
      if (fab) begin
        leave_fab_reset();
        ahb.read(CSR_ID, value);
        if (value != 32'h4544_5045)
          fail($sformatf("ID reads %h in the first cycle after the fab reset", value));
      end else begin
        leave_core_reset();
        ahb.check(CSR_ICRC_ERRORS, 32'h0, '1);
      end
    join
    wait_quiet("first cycle after reset");
  endtask

  task automatic mid_traffic(input int commands_each);
    for (int i = 0; i < commands_each; i++) begin
      int tag;
      take_tag(0, NUM_CMDS - 1, tag);
      transmit(tag, 8, 48'h8000_0000 + 48'h1000 * i);
      take_tag(0, NUM_CMDS - 1, tag);
      receive(tag, 8, 48'h8100_0000 + 48'h1000 * i);
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    bit error;

    // mid-traffic at the minimum length, then accesses in the first cycle
    mid_traffic(4);
    wait_cycles(400);
    core_reset(0);
    first_cycle_accesses(1'b1, 1'b0);

    // engine registers read zero at once while the engine is in reset
    mid_traffic(2);
    wait_cycles(200);
    fork
      core_reset(40);
      begin
        #25;
        ahb.check(CSR_ICRC_ERRORS, 32'h0, '1);
        ahb.check(CSR_DUPLICATES, 32'h0, '1);
      end
    join
    first_cycle_accesses(1'b1, 1'b0);

    // 100 ns of read latency at full credit, a core reset in each cycle of the first burst
    memory.read_latency = 110;
    for (int beat = 0; beat < 17; beat++) begin
      longint start;
      transmit(0, 4, 48'h8200_0000);
      wait (open_[0]);
      start = memory.read_beats;
      wait (memory.read_beats == start + beat);
      @(posedge fab_clk);
      core_reset(0);
      first_cycle_accesses(1'b1, 1'b0);
    end
    memory.read_latency = 20;

    // transmit gated in mid-block while memory pauses
    memory.pause_beat = 7;
    memory.pause_cycles = 400;
    transmit(0, 1, 48'h8300_0000);
    wait (memory.read_beats > 0);
    wait_cycles(300);
    ahb.read(CSR_STATUS, value);
    $display("BENCH NOTE regional clocks %b while transmit waits for memory in mid-block", value[25:22]);
    core_reset(0);
    memory.pause_beat = -1;
    first_cycle_accesses(1'b1, 1'b0);

    // A CONFIG access that waits on the engine when a core reset begins ends with the value from before the reset
    // or with zero, and a write lost to the reset leaves the reset value.
    for (int offset = 0; offset < 12; offset++) begin
      ahb.write(CSR_CONFIG, 32'h2);
      fork
        ahb.read(CSR_CONFIG, value);
        begin
          repeat (offset) @(posedge fab_clk);
          core_reset(0);
        end
      join
      if (value != 32'h2 && value != 32'h0)
        fail($sformatf("CONFIG reads %h across the start of a core reset, expected 2 or 0", value));
      wait (cmd_ready);
      wait_cycles(20);
      ahb.check(CSR_CONFIG, 32'h3, '1);
      fork
        ahb.write(CSR_CONFIG, 32'h0);
        begin
          repeat (offset) @(posedge fab_clk);
          core_reset(0);
        end
      join
      wait (cmd_ready);
      wait_cycles(20);
      ahb.check(CSR_CONFIG, 32'h3, '1);
    end
    first_cycle_accesses(1'b1, 1'b0);
  endtask

  task automatic test_fab_reset();
    logic [127:0] word;
    logic [15:0] first;

    // mid-traffic, then accesses in the first cycle
    mid_traffic(4);
    wait_cycles(400);
    fab_reset();
    first_cycle_accesses(1'b0, 1'b1);

    // each beat of a write burst
    for (int beat = 0; beat < 16; beat++) begin
      longint start = memory.write_count;
      receive(1, 2, 48'h9000_0000 + 48'h1000 * beat);
      wait (memory.write_count >= start + beat);
      fab_reset();
      receive(2, 2, 48'h9100_0000 + 48'h1000 * beat);
      wait_quiet("after a fab reset in a write burst");
    end

    // each beat of a read burst
    for (int beat = 0; beat < 16; beat++) begin
      longint start = memory.read_beats;
      transmit(1, 2, 48'h9200_0000 + 48'h1000 * beat);
      wait (memory.read_beats >= start + beat);
      fab_reset();
      transmit(2, 2, 48'h9300_0000 + 48'h1000 * beat);
      wait_quiet("after a fab reset in a read burst");
    end

    // regions gated after a one-block receive, then a fab reset
    receive(3, 1, 48'h9400_0000);
    wait_quiet("one-block receive");
    wait_gated("after a one-block receive");
    fab_reset();
    receive(4, 1, 48'h9401_0000);
    wait_quiet("512-byte receive after a fab reset with the regions gated");
    receive(4, 3, 48'h9401_1000);
    transmit(5, 3, 48'h9402_0000);
    wait_quiet("after a fab reset with the regions gated");

    // a receive context with packets still to come, and a transmit held in mid-packet
    word = prepare_receive(1, 8, 48'h9500_0000, 3'b111);
    first = word[88:73];
    for (int i = 2; i < 5; i++)
      psn_hold[first + i] = 1'b1;
    submit(word, 1'b1, -1);
    wait (psn_state[first] == 2'd2 && psn_state[first + 1] == 2'd2);
    transmit(2, 8, 48'h9501_0000);
    wait (open_[2] && tx_position_[2] >= 45);
    tx_ready_hold = 1'b1;
    wait_cycles(4);
    verdict_limit_[1] = 3;
    fab_reset();
    wait_cycles(20);
    tx_ready_hold = 1'b0;
    for (int i = 2; i < 5; i++)
      psn_hold[first + i] = 1'b0;
    wait_quiet("aborted receive with packets to come, transmit cut off");
    if (!tx_cut_[2] || tx_packets_[2] != 1)
      fail($sformatf("the transmit held in packet 1 was not cut off there (cut %0d, packets %0d)", tx_cut_[2],
                     tx_packets_[2]));

    // the ring keeps its data across a fab reset
    ring.valid_percent = 0;
    wait_cycles(10);
    fab_reset();
    wait_cycles(10);
    ring.valid_percent = 50;
  endtask

  // Random inputs with no reset, for a random state, then both resets together.
  task automatic scramble();
    judge = 1'b0;
    memory.judge = 1'b0;
    ring.judge = 1'b0;
    scrambling = 1'b1;
    repeat (300) begin
      @(posedge core_clk);
      cmd_valid <= random32();
      cmd_data <= {random32(), random32(), random32(), random32()};
      rx_axis_tvalid <= random32();
      rx_axis_tdata <= random_beat();
      rx_axis_tkeep <= random32();
      rx_axis_tlast <= random32();
      rx_axis_tuser <= random32();
      tx_axis_tready <= random32();
      cpl_ready <= random32();
    end
    scrambling = 1'b0;
  endtask

  // SCAN CLOCK
  // With scan_mode at 1 both domains run on scan_clk alone. core_clk and fab_clk stop high, so a root multiplexer
  // that still passed them would hold its domain's clock high. A ring word and a command completion must move
  // on scan_clk edges. Ports are driven at the falling edges of scan_clk.
  task automatic scan_clock_check();
    logic [527:0] word;
    logic [127:0] expected;
    int completions;

    cpl_ready_hold = 1'b1;
    ring.valid_percent = 0;
    wait_cycles(4);
    ring.judge = 1'b0;
    core_clock_stopped = 1'b1;
    fab_clock_stopped = 1'b1;
    @(negedge scan_clk);
    scan_mode = 1'b1;

    // ring: two stages, data held while valid is low
    for (int i = 0; i < 17; i++)
      word[32*i +: 32] = random32();
    ring.in_valid = 1'b1;
    ring.in_data = word;
    @(negedge scan_clk);
    ring.in_valid = 1'b0;
    ring.in_data = ~word;
    @(negedge scan_clk);
    if (ring_out_valid !== 1'b1 || ring_out_data !== word)
      fail("scan_mode: the ring word is not out two scan_clk edges later");
    @(negedge scan_clk);
    if (ring_out_valid !== 1'b0 || ring_out_data !== word)
      fail("scan_mode: the ring output does not hold its word after valid falls");

    // a command with a bad tag, and its rejection
    if (cmd_ready !== 1'b1)
      fail("scan_mode: cmd_ready is low in an idle engine");
    cmd_valid = 1'b1;
    cmd_data = command_word(2'd1, 5'd31, 15'd1, 16'h0, 32'h0, 48'h0, 3'b0, 16'h0);
    @(negedge scan_clk);
    cmd_valid = 1'b0;
    cpl_ready = 1'b1;
    expected = completion_word(5'd31, 3'(STATUS_BAD_TAG), 1'b0);
    completions = 0;
    repeat (24) begin
      @(negedge scan_clk);
      if (cpl_valid === 1'b1) begin
        completions++;
        if (cpl_data !== expected)
          fail($sformatf("scan_mode: completion %h, expected %h", cpl_data, expected));
      end
    end
    if (completions != 1)
      fail($sformatf("scan_mode: %0d completions for one rejected command", completions));
    cpl_ready = 1'b0;

    // The return to core_clk and fab_clk is a mode change, so both resets follow.
    scan_mode = 1'b0;
    core_clock_stopped = 1'b0;
    fab_clock_stopped = 1'b0;
    cpl_ready_hold = 1'b0;
    ring.stage1_valid = 1'b0;
    ring.stage2_valid = 1'b0;
    ring.stage1_known = 1'b0;
    ring.stage2_known = 1'b0;
    reset_both();
    wait_cycles(10);
    ring.judge = 1'b1;
    ring.valid_percent = 30;
    mid_traffic(1);
    wait_quiet("after scan_mode");
  endtask

  task automatic test_both_resets();
    // from a random state
    scramble();
    reset_both();
    wait_cycles(10);
    judge = 1'b1;
    memory.judge = 1'b1;
    ring.judge = 1'b1;
    mid_traffic(2);
    wait_quiet("after both resets from a random state");

    // both together in mid-traffic
    mid_traffic(4);
    wait_cycles(300);
    reset_both();
    first_cycle_accesses(1'b1, 1'b1);

    // each cycle offset of a command's request crossing, for each reset
    for (int which = 0; which < 3; which++)
      for (int offset = 0; offset < 12; offset++) begin
        transmit(0, 2, 48'hA000_0000);
        receive(1, 1, 48'hA100_0000);
        wait (open_[0]);
        wait_cycles(offset);
        if (which == 0) begin
          core_reset(0);
          first_cycle_accesses(1'b1, 1'b0);
        end else if (which == 1) begin
          fab_reset();
          first_cycle_accesses(1'b0, 1'b1);
        end else begin
          reset_both();
          first_cycle_accesses(1'b1, 1'b1);
        end
      end

    scan_clock_check();
  endtask

  // COMMANDS
  task automatic test_commands();
    logic [127:0] word;

    // rejected commands
    submit(command_word(2'd1, 5'd16, 15'd1, 16'h0, 32'h0, 48'h0, 3'b0, 16'h0), 1'b0, STATUS_BAD_TAG);
    submit(command_word(2'd2, 5'd31, 15'd1, 16'h0, 32'h0, 48'h0, 3'b0, 16'h0), 1'b0, STATUS_BAD_TAG);
    submit(command_word(2'd0, 5'd1, 15'd1, 16'h0, 32'h0, 48'h0, 3'b0, 16'h0), 1'b0, STATUS_BAD_COMMAND);
    submit(command_word(2'd3, 5'd2, 15'd1, 16'h0, 32'h0, 48'h0, 3'b0, 16'h0), 1'b0, STATUS_BAD_COMMAND);
    submit(command_word(2'd1, 5'd3, 15'd0, 16'h0, 32'h0, 48'h0, 3'b0, 16'h0), 1'b0, STATUS_BAD_COMMAND);
    wait_quiet("rejected commands");

    // every context open, then a busy tag
    for (int tag = 0; tag < NUM_CMDS; tag++) begin
      word = prepare_receive(tag, 1, 48'hB000_0000 + 48'h1000 * tag, 3'b111);
      psn_hold[word[88:73]] = 1'b1;
      submit(word, 1'b1, -1);
    end
    wait (open_[NUM_CMDS - 1]);
    wait_cycles(20);
    ahb.check(CSR_STATUS, NUM_CMDS, 32'h3F);
    submit(command_word(2'd1, 5'd5, 15'd1, 16'h0, 32'h0, 48'h0, 3'b0, 16'h0), 1'b0, STATUS_TAG_BUSY);
    wait (rejects.size() == 0 && commands.size() == 0);
    for (int psn = 0; psn < NUM_CMDS; psn++)
      psn_hold[psn] = 1'b0;
    wait_quiet("every context open");

    // a tag used again in the cycle after its completion
    transmit(5, 1, 48'hB101_0000);
    reuse_command = '{word: prepare_transmit(5, 2, 48'hB100_0000, 1'b1), slot: 0, expected_reject: -1};
    reuse_command.slot = slot;
    reuse_tag = 5;
    wait_quiet("tag used again");
    receive(6, 1, 48'hB103_0000);
    reuse_command = '{word: prepare_receive(6, 2, 48'hB102_0000, 3'b111), slot: 0, expected_reject: -1};
    reuse_command.slot = slot;
    reuse_tag = 6;
    wait_quiet("receive tag used again");

    // SLVERR on the last write burst, 200 ns before its response, and new commands at once
    memory.write_latency = 220;
    memory.write_error[(48'hB200_0000 >> 5) + 16 * 7] = 2'b10;
    receive(2, 8, 48'hB200_0000);
    memory_error_count++;
    wait (open_[2] && next_verdict_[2] == 8);
    submit(command_word(2'd1, 5'd2, 15'd1, 16'h0, 32'h0, 48'h0, 3'b0, 16'h0), 1'b0, STATUS_TAG_BUSY);
    receive(3, 8, 48'hB201_0000);
    transmit(4, 8, 48'hB202_0000);
    wait_quiet("write error with a late response");
    memory.write_latency = 20;
    memory.clear_errors();

    // write responses held until every burst allowed is out, then back to back, DECERR on one, while read errors
    // of a transmit command share the status path
    memory.hold_responses = 1'b1;
    memory.write_error[(48'hB300_0000 >> 5) + 16 * 2] = 2'b11;
    for (int block = 0; block < 8; block += 2)
      memory.read_error[(48'hB310_0000 >> 5) + 16 * block + block] = 2'b10;
    receive(2, 4, 48'hB300_0000);
    receive(3, 4, 48'hB301_0000);
    transmit(5, 8, 48'hB310_0000);
    memory_error_count += 5;
    for (int round = 0; round < 2; round++) begin
      longint stalls;
      wait (memory.responses_due.size() == 4);
      wait_cycles(30);
      stalls = memory.response_stalls;
      memory.hold_responses = 1'b0;
      wait (memory.responses_due.size() == 0);
      memory.hold_responses = round == 0;
      $display("BENCH NOTE m_axi_bready low for %0d cycles of four write responses back to back",
               memory.response_stalls - stalls);
    end
    wait_quiet("write responses back to back");
    memory.clear_errors();

    // The same on a core_clk sixteen times slower, so that the write status queue fills and holds a status while
    // further responses arrive; one-block commands give each response its own tag.
    core_period = 16.0 * nominal_period;
    memory.write_latency = 1;
    memory.hold_responses = 1'b1;
    memory.write_error[(48'hB400_0000 >> 5) + 16 * 5] = 2'b10;
    for (int tag = 0; tag < 7; tag++)
      receive(tag, 1, 48'hB400_0000 + 48'h200 * tag);
    memory_error_count++;
    wait (memory.responses_due.size() == 4);
    wait_cycles(100);
    begin
      longint stalls = memory.response_stalls;
      memory.hold_responses = 1'b0;
      wait_quiet("write responses into a slow engine");
      $display("BENCH NOTE m_axi_bready low for %0d cycles with core_clk at %0.1f ns", memory.response_stalls - stalls,
               core_period);
    end
    core_period = nominal_period;
    memory.write_latency = 20;
    memory.clear_errors();
    random_traffic(10);
    wait_quiet("commands after the late response");
  endtask

  // WINDOW
  task automatic test_window();
    logic [127:0] word;
    logic [15:0] first;

    // 32 KiB, sprayed
    receive(1, 64, 48'hC000_0000);
    wait_quiet("32 KiB receive");

    // head + 31 accepted and head + 32 out of window while the head is held
    word = prepare_receive(2, 64, 48'hC001_0000, 3'b111);
    first = word[88:73];
    psn_hold[first] = 1'b1;
    psn_hold[first + 31] = 1'b1;
    psn_hold[first + 32] = 1'b1;
    submit(word, 1'b1, -1);
    wait (open_[2]);
    wait_cycles(8);
    send_packet(2, first + 31, FAULT_NONE);
    wait_result(first + 31);
    send_packet(2, first + 32, FAULT_NONE);
    wait_result(first + 32);
    psn_hold[first] = 1'b0;
    psn_hold[first + 32] = 1'b0;
    wait_quiet("window edge");

    // 32 KiB transmit and receive together
    transmit(3, 64, 48'hC002_0000);
    receive(4, 64, 48'hC003_0000);
    wait_quiet("32 KiB both ways");
  endtask

  // REORDER AND RETIREMENT
  task automatic test_reorder();
    logic [127:0] word;
    logic [127:0] group [4];
    logic [15:0] first;
    int windows;
    int accepts;
    int crossing;

    // 32 KiB, sprayed; the last data beat of packet 31 closes block 62 and holds the first lane of block 63
    receive(1, 64, 48'hD000_0000);
    wait_quiet("32 KiB receive");

    // a bad ICRC at the head, then its resend
    word = prepare_receive(2, 2, 48'hD001_0000, 3'b111);
    first = word[88:73];
    hold_packets(word, 1'b1);
    submit(word, 1'b1, -1);
    wait_open(2);
    wait_head(first);
    send_packet(2, first, FAULT_ICRC);
    wait_result(first);
    hold_packets(word, 1'b0);
    wait_quiet("bad ICRC at the head");

    // half the PSN space past a missing head is behind it; one less is out of window
    word = prepare_receive(3, 2, 48'hD002_0000, 3'b111);
    first = word[88:73];
    hold_packets(word, 1'b1);
    submit(word, 1'b1, -1);
    wait_open(3);
    wait_head(first);
    send_stray(3, first + 16'd32768);
    send_stray(3, first + 16'd32767);
    send_stray(3, first + 16'd32);
    send_stray(3, first - 16'd1);
    wait_results();
    hold_packets(word, 1'b0);
    wait_quiet("half the PSN space ahead");

    // PSN head + 32 at growing gaps behind the head packet, so that some gaps meet the reads of the head slot
    word = prepare_receive(4, 104, 48'hD010_0000, 3'b111);
    first = word[88:73];
    hold_packets(word, 1'b1);
    submit(word, 1'b1, -1);
    wait_open(4);
    windows = 0;
    accepts = 0;
    crossing = -1;
    for (int step = 0; step < 21; step++) begin
      int gap = 3 * step;
      wait_head(first + 16'(step));
      send_packet(4, first + 16'(step), FAULT_NONE);
      if (gap > 0) begin
        wait_sent();
        wait_cycles(gap);
      end
      edge_result = -1;
      send_packet(4, first + 16'(step + 32), FAULT_NONE);
      wait_result(first + 16'(step + 32));
      if (edge_result == RESULT_WINDOW) begin
        windows++;
      end else if (edge_result == RESULT_ACCEPTED) begin
        accepts++;
        if (crossing < 0)
          crossing = gap;
      end
      if (gap == 0 && edge_result != RESULT_WINDOW)
        fail($sformatf("PSN head + 32 right behind the head packet got result %0d, expected 2", edge_result));
    end
    if (windows == 0 || accepts == 0)
      fail($sformatf("PSN head + 32 was out of window %0d times and accepted %0d times: no gap met the head's retirement",
                     windows, accepts));
    $display("BENCH NOTE PSN head + 32 out of window up to a gap of %0d cycles behind the head packet", crossing - 3);
    hold_packets(word, 1'b0);
    wait_quiet("window edge during retirement");

    // packets with three fragments, each the head as it arrives
    word = prepare_receive(5, 8, 48'hD020_0000, 3'b111);
    first = word[88:73];
    hold_packets(word, 1'b1);
    submit(word, 1'b1, -1);
    wait_open(5);
    for (int index = 0; index < 5; index++) begin
      wait_head(first + 16'(index));
      send_packet(5, first + 16'(index), FAULT_NONE);
      wait_result(first + 16'(index));
    end
    wait_quiet("three fragments at the head");

    // two long packets, then the one-beat tails of both commands back to back while the first retires
    for (int gap = 0; gap <= 16; gap += 8) begin
      for (int i = 0; i < 2; i++) begin
        group[i] = prepare_receive(1 + i, 2, 48'hD030_0000 + 48'h1000 * (2 * gap + i), 3'b111);
        hold_packets(group[i], 1'b1);
        submit(group[i], 1'b1, -1);
      end
      first = group[0][88:73];
      wait_open(2);
      wait_head(first);
      send_packet(1, first, FAULT_NONE);
      if (gap > 0) begin
        wait_sent();
        wait_cycles(gap);
      end
      send_packet(2, first + 16'd2, FAULT_NONE);
      send_packet(1, first + 16'd1, FAULT_NONE);
      send_packet(2, first + 16'd3, FAULT_NONE);
      wait_results();
      for (int i = 0; i < 2; i++)
        hold_packets(group[i], 1'b0);
      wait_quiet("two tails behind two long packets");
    end

    // a long head packet, one with three fragments, and three one-beat tails right behind its ICRC beat
    for (int gap = 0; gap <= 28; gap += 4) begin
      for (int i = 0; i < 4; i++) begin
        group[i] = prepare_receive(1 + i, i == 0 ? 4 : 2, 48'hD040_0000 + 48'h4000 * gap + 48'h1000 * i, 3'b111);
        hold_packets(group[i], 1'b1);
        submit(group[i], 1'b1, -1);
      end
      first = group[0][88:73];
      wait_open(4);
      wait_head(first);
      send_packet(1, first, FAULT_NONE);
      if (gap > 0) begin
        wait_sent();
        wait_cycles(gap);
      end
      send_packet(1, first + 16'd1, FAULT_NONE);
      for (int i = 1; i < 4; i++)
        send_packet(1 + i, group[i][88:73] + 16'd1, FAULT_NONE);
      wait_results();
      for (int i = 0; i < 4; i++)
        hold_packets(group[i], 1'b0);
      wait_quiet("three tails behind a packet with three fragments");
    end

    // a bad one-beat tail whose row meets the reads of the head slot, then its good copy
    for (int gap = 0; gap < 46; gap += 2) begin
      word = prepare_receive(6, 2, 48'hD060_0000 + 48'h1000 * gap, 3'b111);
      first = word[88:73];
      hold_packets(word, 1'b1);
      submit(word, 1'b1, -1);
      wait_open(6);
      send_packet(6, first, FAULT_NONE);
      wait_sent();
      wait_cycles(gap);
      send_packet(6, first + 16'd1, FAULT_ICRC);
      wait_result(first + 16'd1);
      send_packet(6, first + 16'd1, FAULT_NONE);
      hold_packets(word, 1'b0);
      wait_quiet("bad tail during retirement");
    end

    // The 18-row last packet of a seven-block command is read while the 18-row last packet of the next one is
    // written, at each offset, so that both change slot on one bank at once and a write takes the second queue entry.
    for (int gap = 8; gap < 28; gap++) begin
      for (int i = 0; i < 3; i++) begin
        group[i] = prepare_receive(1 + i, i == 2 ? 2 : 7, 48'hD080_0000 + 48'h4000 * (3 * gap + i), 3'b111);
        hold_packets(group[i], 1'b1);
        submit(group[i], 1'b1, -1);
      end
      first = group[0][88:73];
      wait_open(3);
      wait_head(first);
      for (int index = 0; index < 7; index++)
        if (index != 3)
          send_packet(index < 4 ? 1 : 2, first + 16'(index), FAULT_NONE);
      wait_results();
      wait_head(first + 16'd3);
      send_packet(1, first + 16'd3, FAULT_NONE);
      wait_sent();
      wait_cycles(gap);
      send_packet(2, first + 16'd7, FAULT_NONE);
      send_packet(3, first + 16'd8, FAULT_NONE);
      wait_results();
      for (int i = 0; i < 3; i++)
        hold_packets(group[i], 1'b0);
      wait_quiet("two slot changes on one bank");
    end
    check_counters();
  endtask

  // BAD COPIES AND GOOD COPIES
  task automatic test_copies();
    logic [127:0] word;
    logic [15:0] first;

    // bad copies with their good copies in the next cycle: a one-beat tail, a long packet, bad tkeep, a two-beat tail
    word = prepare_receive(7, 2, 48'hD070_0000, 3'b111);
    first = word[88:73];
    hold_packets(word, 1'b1);
    submit(word, 1'b1, -1);
    wait_open(7);
    send_packet(7, first + 16'd1, FAULT_ICRC);
    send_packet(7, first + 16'd1, FAULT_NONE);
    send_packet(7, first, FAULT_ICRC);
    send_packet(7, first, FAULT_NONE);
    wait_results();
    hold_packets(word, 1'b0);
    wait_quiet("good copies right behind bad ones");
    word = prepare_receive(1, 4, 48'hD071_0000, 3'b111);
    first = word[88:73];
    hold_packets(word, 1'b1);
    submit(word, 1'b1, -1);
    wait_open(1);
    send_packet(1, first + 16'd1, FAULT_KEEP);
    send_packet(1, first + 16'd1, FAULT_NONE);
    send_packet(1, first + 16'd2, FAULT_ICRC);
    send_packet(1, first + 16'd2, FAULT_NONE);
    wait_results();
    hold_packets(word, 1'b0);
    wait_quiet("good copies right behind bad ones, longer");

    // the good copy of a bad one-beat tail a few cycles later
    for (int gap = 1; gap <= 8; gap++) begin
      word = prepare_receive(2, 2, 48'hD072_0000 + 48'h1000 * gap, 3'b111);
      first = word[88:73];
      hold_packets(word, 1'b1);
      submit(word, 1'b1, -1);
      wait_open(2);
      send_packet(2, first + 16'd1, FAULT_ICRC);
      wait_sent();
      wait_cycles(gap);
      send_packet(2, first + 16'd1, FAULT_NONE);
      wait_results();
      hold_packets(word, 1'b0);
      wait_quiet("good copy a few cycles behind a bad one");
    end

    // Copies whose length is not their PSN's: a last packet one lane long or short, with its field then followed
    // by data, and a packet of 97 beats. Each is a bad packet, and its good copy follows.
    word = prepare_receive(3, 2, 48'hD073_0000, 3'b111);
    first = word[88:73];
    hold_packets(word, 1'b1);
    submit(word, 1'b1, -1);
    wait_open(3);
    send_packet(3, first + 16'd1, FAULT_EXTRA);
    send_packet(3, first + 16'd1, FAULT_SHORT);
    send_packet(3, first, FAULT_LONG);
    send_packet(3, first, FAULT_EXTRA);
    send_packet(3, first + 16'd1, FAULT_NONE);
    send_packet(3, first, FAULT_NONE);
    wait_results();
    hold_packets(word, 1'b0);
    wait_quiet("copies of the wrong length");
    check_counters();
  endtask

  // RUN
  bit setup_done = 1'b0;

  task automatic finish_run();
    $display("BENCH NOTE command statuses 0 to 6: %0d %0d %0d %0d %0d %0d %0d, cut-off beats %0d",
             status_count[0], status_count[1], status_count[2], status_count[3], status_count[4], status_count[5],
             status_count[6], cut_off_count);
    $display("BENCH NOTE packet results 0 to 4: %0d %0d %0d %0d %0d, ring words %0d", result_total[0],
             result_total[1], result_total[2], result_total[3], result_total[4], ring.words);
    $display("BENCH NOTE %s seed %0d ends at %0.1f ns", test_name, seed, $realtime);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    random_seed(seed);
    nominal_period = core_period;
    core_clock_stopped = 1'b0;
    fab_clock_stopped = 1'b0;
    fab_period = 0.909 * core_period;
    fab_phase = fab_period * random_below(1000) / 1000.0;
    watchdog_ns = 60000;
    failures = 0;

    core_clk = 1'b0;
    fab_clk = 1'b0;
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    core_cycle = 0;
    core_low_cycles = 0;
    fab_low_cycles_core = 0;
    tx_ready_percent = 100;
    cpl_ready_percent = 100;
    rx_valid_percent = 100;
    cmd_valid_percent = 100;
    tx_ready_hold = 1'b0;
    last_beat_hold_tag = -1;
    fab_in_reset = 1'b0;
    scrambling = 1'b0;
    quiet = 1'b0;
    next_slot = 0;
    slot = 0;
    cpl_ready_hold = 1'b0;
    results_enabled = 1'b1;
    judge = 1'b0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    rx_axis_tvalid = 1'b0;
    rx_axis_tdata = '0;
    rx_axis_tkeep = '0;
    rx_axis_tlast = 1'b0;
    rx_axis_tuser = '0;
    tx_axis_tready = 1'b0;
    cpl_ready = 1'b0;
    for (int i = 0; i < 5; i++) begin
      result_count[i] = 0;
      result_total[i] = 0;
    end
    for (int i = 0; i < 8; i++)
      status_count[i] = 0;
    cut_off_count = 0;
    guard_error_count = 0;
    app_error_count = 0;
    ref_error_count = 0;
    memory_error_count = 0;
    transport_reset();

    setup_done = 1'b1;
    reset_both();
    wait_cycles(10);
    judge = 1'b1;
    memory.judge = 1'b1;
    ring.judge = 1'b1;
    ring.valid_percent = 30;
    case (test_name)
      "workload": test_workload();
      "errors": test_errors();
      "backpressure": test_backpressure();
      "csr": test_csr();
      "gating": test_gating();
      "core_reset": test_core_reset();
      "fab_reset": test_fab_reset();
      "both_resets": test_both_resets();
      "commands": test_commands();
      "window": test_window();
      "reorder": test_reorder();
      "copies": test_copies();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet("end of run");
    finish_run();
  end

  // CLOCK GENERATORS AND WATCHDOG
  // A test may slow core_clk down, or stop core_clk and fab_clk high, while scan_clk and fab_clk keep their periods.
  initial begin
    wait (setup_done);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk | core_clock_stopped;
    end
  end

  // scan_clk runs, unselected unless a test sets scan_mode
  initial begin
    wait (setup_done);
    forever begin
      #(5.0 * nominal_period);
      scan_clk = ~scan_clk;
    end
  end

  // fab_clk starts at a random phase to core_clk
  initial begin
    wait (setup_done);
    #(fab_phase);
    forever begin
      #(0.454 * nominal_period);
      fab_clk = 1'b1;
      #(fab_period - 0.454 * nominal_period);
      fab_clk = fab_clock_stopped;
    end
  end

  initial begin
    wait (setup_done);
    #(watchdog_ns);
    fail($sformatf("watchdog: %s still running after %0d ns", test_name, watchdog_ns));
    for (int tag = 0; tag < 32; tag++)
      if (open_[tag])
        $display("  tag %0d open, receive %0d, %0d of %0d beats, %0d verdicts", tag, receive_[tag],
                 tx_position_[tag], tx_expected_[tag].size(), next_verdict_[tag]);
    $display("  %0d commands queued, %0d rejections, %0d packets pending, %0d results owed", commands.size(),
             rejects.size(), pending.size(), results_expected.size());
    finish_run();
  end

endmodule
