// CSR block: AHB-Lite slave on fab_clk and its engine-side registers, joined by a toggle handshake.
module dpe_csr (
  // FAB SIDE
  input  logic        fab_clk,
  input  logic        fab_srst,
  input  logic        core_rst_fab,
  input  logic        csr_hsel,
  input  logic [7:0]  csr_haddr,
  input  logic [1:0]  csr_htrans,
  input  logic        csr_hwrite,
  input  logic [2:0]  csr_hsize,
  input  logic [31:0] csr_hwdata,
  input  logic        csr_hready,
  output logic        csr_hreadyout,
  output logic [31:0] csr_hrdata,
  output logic        csr_hresp,

  // CORE SIDE
  input  logic        core_clk,          // always-on branch
  input  logic        core_srst,
  input  logic        fab_rst_core,
  input  logic        ev_icrc,
  input  logic        ev_duplicate,
  input  logic        ev_window,
  input  logic        ev_no_command,
  input  logic        ev_guard,
  input  logic        ev_app,
  input  logic        ev_ref,
  input  logic        ev_memory,
  input  logic [5:0]  open_contexts,
  input  logic [15:0] head_psn,
  input  logic [3:0]  clocks_running,    // merge, reorder, receive, transmit from bit 3 down
  output logic        config_gating,
  output logic        config_results
);

  localparam logic [31:0] ID_VALUE = 32'h4544_5045;

  // Word addresses
  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_CONFIG = 6'h01;
  localparam logic [5:0] WORD_STATUS = 6'h02;
  localparam logic [5:0] WORD_COUNTER = 6'h04;  // eight counters from here

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    WAIT,
    ERROR
  } fab_state_t;

  // Fab side
  fab_state_t  state;
  logic        access;
  logic        request_toggle;
  logic        request_write;
  logic [5:0]  request_word;
  logic [2:0]  request_size;
  logic        request_engine;
  logic        request_start;
  logic [1:0]  request_data;          // only CONFIG keeps written bits
  logic        acknowledge_fab;
  logic        fab_clear;

  // Core side
  logic        core_clear;
  logic        request_core;
  logic        acknowledge_toggle;
  logic        pending;
  logic [31:0] response_data;
  logic [1:0]  config_bits;
  logic [7:0]  events;
  logic [7:0]  events_q;
  logic [31:0] counters [8];
  logic [31:0] read_value;
  logic [2:0]  counter_index;

  // ADDRESS PHASE
  // The address phase is only registered here. Every access spends its first data phase cycle, a wait state, on the
  // decode, so the pins never reach the decode or the outputs.
  assign access = csr_hsel & csr_hready & csr_htrans[1] & (state == IDLE);

  always_ff @(posedge fab_clk) begin
    if (access) begin
      request_word <= csr_haddr[7:2];
      request_write <= csr_hwrite;
      request_size <= csr_hsize;
    end
  end

  // Byte offset and the sequential flag change nothing here
  logic unused_address_bits;

  assign unused_address_bits = ^{csr_haddr[1:0], csr_htrans[0], csr_hwdata[31:2]};

  // DECODE
  assign request_engine = (request_word == WORD_CONFIG) | (request_word == WORD_STATUS)
                        | (request_word[5:2] == 4'b0001) | (request_word[5:2] == 4'b0010);
  assign request_start = (state == DECODE) & (request_size == 3'd2) & request_engine & ~core_rst_fab;

  // FAB STATE MACHINE
  // Engine registers are answered after the decode cycle, with zero, while the engine domain is in reset.
  assign fab_clear = fab_srst | core_rst_fab;

  always_ff @(posedge fab_clk) begin
    if (fab_srst) begin
      state <= IDLE;
      csr_hreadyout <= 1'b1;
      csr_hresp <= 1'b0;
      csr_hrdata <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          csr_hresp <= 1'b0;
          csr_hreadyout <= 1'b1;
        end

        DECODE: begin
          if (request_size != 3'd2) begin
            state <= ERROR;
            csr_hresp <= 1'b1;
          end else if (request_start) begin
            state <= WAIT;
          end else begin
            state <= IDLE;
            csr_hreadyout <= 1'b1;
            csr_hrdata <= (!request_write && request_word == WORD_ID) ? ID_VALUE : 32'd0;
          end
        end

        WAIT: begin
          if (core_rst_fab) begin
            state <= IDLE;
            csr_hreadyout <= 1'b1;
            csr_hrdata <= 32'd0;
          end else if (acknowledge_fab == request_toggle) begin
            state <= IDLE;
            csr_hreadyout <= 1'b1;
            csr_hrdata <= response_data;
          end
        end

        // The second cycle of the response is spent in IDLE, which may take the next address phase.
        ERROR: begin
          state <= IDLE;
          csr_hreadyout <= 1'b1;
        end
      endcase

      // Kept out of the case, so that the pins reach ready and the state through a single gate
      if (access) begin
        state <= DECODE;
        csr_hreadyout <= 1'b0;
      end
    end
  end

  // REQUEST TO THE ENGINE
  // Write data arrives in the data phase and is taken with the toggle, which the core sees only two edges later.
  always_ff @(posedge fab_clk) begin
    if (state == DECODE) begin
      request_data <= csr_hwdata[1:0];
    end
  end

  always_ff @(posedge fab_clk) begin
    if (fab_clear) begin
      request_toggle <= 1'b0;
    end else if (request_start) begin
      request_toggle <= ~request_toggle;
    end
  end

  dpe_sync #(.WIDTH(1)) u_sync_acknowledge (
    .clk (fab_clk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_fab)
  );

  // CORE SIDE HANDSHAKE
  assign core_clear = core_srst | fab_rst_core;

  dpe_sync #(.WIDTH(1)) u_sync_request (
    .clk (core_clk),
    .d   (request_toggle),
    .q   (request_core)
  );

  assign pending = ~core_clear & (request_core != acknowledge_toggle);

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      acknowledge_toggle <= 1'b0;
    end else if (pending) begin
      acknowledge_toggle <= request_core;
    end
  end

  // READ DATA
  assign counter_index = 3'(request_word - WORD_COUNTER);

  always_comb begin
    read_value = 32'd0;
    if (request_word == WORD_CONFIG) begin
      read_value = {30'd0, config_bits};
    end else if (request_word == WORD_STATUS) begin
      read_value = {6'd0, clocks_running, head_psn, open_contexts};
    end else if (request_word[5:2] == 4'b0001 || request_word[5:2] == 4'b0010) begin
      read_value = counters[counter_index];
    end
  end

  always_ff @(posedge core_clk) begin
    if (pending && !request_write) begin
      response_data <= read_value;
    end
  end

  // CONFIG
  always_ff @(posedge core_clk) begin
    if (core_srst) begin
      config_bits <= 2'b11;
    end else if (pending && request_write && request_word == WORD_CONFIG) begin
      config_bits <= request_data;
    end
  end

  assign config_gating = config_bits[0];
  assign config_results = config_bits[1];

  // EVENT COUNTERS
  assign events = {ev_memory, ev_ref, ev_app, ev_guard, ev_no_command, ev_window, ev_duplicate, ev_icrc};

  always_ff @(posedge core_clk) begin
    if (core_srst) begin
      events_q <= 8'd0;
    end else begin
      events_q <= events;
    end
  end

  // A write clears its counter, and an event in the same cycle is counted after the clear.
  for (genvar i = 0; i < 8; i++) begin : g_counter
    logic clear;

    assign clear = pending & request_write & (request_word == WORD_COUNTER + 6'(i));

    always_ff @(posedge core_clk) begin
      if (core_srst) begin
        counters[i] <= 32'd0;
      end else if (clear) begin
        counters[i] <= {31'd0, events_q[i]};
      end else if (events_q[i] && counters[i] != 32'hFFFF_FFFF) begin
        counters[i] <= counters[i] + 32'd1;
      end
    end
  end

endmodule
