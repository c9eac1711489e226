// AXI4 write master: one 16-beat burst per block from the receive crossing FIFO.
module dpe_axi_wr (
  input  logic         clk,
  input  logic         fab_srst,
  input  logic         core_rst_fab,

  // WRITE REQUESTS
  input  logic         wrreq_valid,
  output logic         wrreq_ready,
  input  logic [4:0]   wrreq_tag,
  input  logic [38:0]  wrreq_addr,       // address bits 47:9

  // RECEIVE FIFO
  input  logic         rxf_pop_valid,
  output logic         rxf_pop_ready,
  input  logic [255:0] rxf_pop_data,
  input  logic [6:0]   rxf_read_count,

  // WRITE RESPONSES
  output logic         wrst_valid,
  input  logic         wrst_ready,
  output logic [4:0]   wrst_tag,
  output logic [1:0]   wrst_resp,

  output logic         wr_drained,

  // AXI4 WRITE
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [47:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [1:0]   m_axi_bresp
);

  localparam logic [6:0] BURST_WORDS = 7'd16;
  localparam logic [2:0] MAX_OUTSTANDING = 3'd4;

  // Request waiting for its data
  logic        request_valid;
  logic [4:0]  request_tag;
  logic [38:0] request_addr;
  logic        request_take;

  // Issue
  logic        draining;
  logic        issue;
  logic [2:0]  outstanding;
  logic [6:0]  beats_left;           // beats of issued bursts not yet taken from the FIFO
  logic [3:0]  beat_count;
  logic        response;             // registered B handshake, counted one cycle after the pins
  logic [1:0]  response_resp;

  // Tags of the bursts in flight
  logic [4:0]  burst_tags [4];
  logic [1:0]  tag_write;
  logic [1:0]  tag_read;

  // Beat source and skid buffer
  logic         source_valid;
  logic         source_fire;
  logic         source_last;
  logic         output_free;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic         skid_strobe;
  logic         skid_last;
  logic         beat_strobe;

  logic         status_next;

  // REQUEST REGISTER
  assign wrreq_ready = ~request_valid & ~draining & ~fab_srst;
  assign request_take = wrreq_valid & wrreq_ready;

  always_ff @(posedge clk) begin
    if (fab_srst || draining) begin
      request_valid <= 1'b0;
    end else if (request_take) begin
      request_valid <= 1'b1;
    end else if (issue) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_take) begin
      request_tag <= wrreq_tag;
      request_addr <= wrreq_addr;
    end
  end

  // DRAIN AFTER A CORE RESET
  // Started bursts are completed with zero strobes and their responses are collected and dropped.
  always_ff @(posedge clk) begin
    if (fab_srst) begin
      draining <= 1'b0;
    end else if (core_rst_fab) begin
      draining <= 1'b1;
    end else if (outstanding == 3'd0 && !m_axi_awvalid) begin
      draining <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fab_srst) begin
      wr_drained <= 1'b1;
    end else begin
      wr_drained <= (outstanding == 3'd0) & ~m_axi_awvalid;
    end
  end

  // ADDRESS ISSUE
  // A burst starts only when all its words are in the FIFO beyond those owed to bursts already started, so the
  // W channel never waits within a burst.
  assign issue = request_valid & ~draining & ~core_rst_fab & ~m_axi_awvalid & (outstanding != MAX_OUTSTANDING)
               & ({1'b0, rxf_read_count} >= ({1'b0, beats_left} + {1'b0, BURST_WORDS}));

  always_ff @(posedge clk) begin
    if (fab_srst) begin
      m_axi_awvalid <= 1'b0;
    end else if (issue) begin
      m_axi_awvalid <= 1'b1;
    end else if (m_axi_awready) begin
      m_axi_awvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      m_axi_awaddr <= {request_addr, 9'd0};
    end
  end

  assign m_axi_awlen = 8'd15;

  // BEAT SOURCE
  // While draining, the owed beats are made up without the FIFO, which is being cleared, and carry no strobes.
  assign source_valid = (beats_left != 7'd0) & (draining | rxf_pop_valid);
  assign source_fire = source_valid & ~skid_valid;
  assign source_last = (beat_count == 4'd15);
  assign rxf_pop_ready = (beats_left != 7'd0) & ~draining & ~skid_valid;
  assign beat_strobe = ~draining;

  // B INPUT REGISTER
  always_ff @(posedge clk) begin
    if (fab_srst) begin
      response <= 1'b0;
    end else begin
      response <= m_axi_bvalid & m_axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    if (m_axi_bready) begin
      response_resp <= m_axi_bresp;
    end
  end

  // BURSTS IN FLIGHT
  always_ff @(posedge clk) begin
    if (fab_srst) begin
      outstanding <= 3'd0;
      beats_left <= 7'd0;
      beat_count <= 4'd0;
      tag_write <= 2'd0;
      tag_read <= 2'd0;
    end else begin
      outstanding <= outstanding + {2'd0, issue} - {2'd0, response};
      beats_left <= beats_left + (issue ? BURST_WORDS : 7'd0) - {6'd0, source_fire};
      beat_count <= beat_count + {3'd0, source_fire};
      tag_write <= tag_write + {1'b0, issue};
      tag_read <= tag_read + {1'b0, response};
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      burst_tags[tag_write] <= request_tag;
    end
  end

  // W OUTPUT REGISTER AND SKID
  // The FIFO side sees only the skid register's state, so wready from the pin reaches nothing but load enables.
  // A beat is taken from the source only while the skid register is empty.
  assign output_free = ~m_axi_wvalid | m_axi_wready;

  always_ff @(posedge clk) begin
    if (fab_srst) begin
      m_axi_wvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      m_axi_wvalid <= skid_valid | source_fire;
      skid_valid <= skid_valid & source_fire;
    end else begin
      skid_valid <= skid_valid | source_fire;
    end
  end

  // Loaded whenever free, and read only with wvalid
  always_ff @(posedge clk) begin
    if (output_free) begin
      m_axi_wdata <= skid_valid ? skid_data : rxf_pop_data;
      m_axi_wstrb <= {32{skid_valid ? skid_strobe : beat_strobe}};
      m_axi_wlast <= skid_valid ? skid_last : source_last;
    end
  end

  always_ff @(posedge clk) begin
    if (source_fire && !output_free) begin
      skid_data <= rxf_pop_data;
      skid_strobe <= beat_strobe;
      skid_last <= source_last;
    end
  end

  // WRITE RESPONSE STATUS
  // One response is held at a time, in the B input register or in the status register. bready falls for the cycle
  // after a handshake and while a response waits for the status queue.
  assign status_next = ~draining & ~core_rst_fab & ((response & ~draining) | (wrst_valid & ~wrst_ready));

  always_ff @(posedge clk) begin
    if (fab_srst) begin
      wrst_valid <= 1'b0;
      m_axi_bready <= 1'b0;
    end else begin
      wrst_valid <= status_next;
      m_axi_bready <= ~(m_axi_bvalid & m_axi_bready) & ~status_next;
    end
  end

  always_ff @(posedge clk) begin
    if (response) begin
      wrst_tag <= burst_tags[tag_read];
      wrst_resp <= response_resp;
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (fab_srst) outstanding <= MAX_OUTSTANDING);
  assert property (@(posedge clk) disable iff (fab_srst) beats_left <= 7'd64);
  assert property (@(posedge clk) disable iff (fab_srst) !response || outstanding != 3'd0);
  assert property (@(posedge clk) disable iff (fab_srst) !(response && wrst_valid && !wrst_ready));

endmodule
