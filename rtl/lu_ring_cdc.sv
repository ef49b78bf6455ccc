// ============================================================================
// lu_ring_cdc.sv
// Core register handshake between ring_clk and clk
// ============================================================================

module lu_ring_cdc (
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_clk,
  input  logic        ring_rst,

  input  logic        node_request_valid,
  input  logic        node_request_write,
  input  logic [7:0]  node_request_address,
  input  logic [19:0] node_request_data,
  output logic        node_response_valid,
  output logic [2:0]  node_response_error,
  output logic [19:0] node_response_data,

  output logic        core_request_valid,
  output logic        core_request_write,
  output logic [7:0]  core_request_address,
  output logic [19:0] core_request_data,
  input  logic        core_response_valid,
  input  logic [2:0]  core_response_error,
  input  logic [19:0] core_response_data
);

  localparam logic [2:0] ERROR_CORE_RESET = 3'd4;
  localparam logic [2:0] ERROR_TIME_OUT   = 3'd5;
  localparam logic [4:0] TIME_OUT_CYCLES  = 5'd16;

  // held across the crossing
  logic        request_toggle_q;
  logic        request_write_q;
  logic [7:0]  request_address_q;
  logic [19:0] request_data_q;
  logic        acknowledge_toggle_q;
  logic [2:0]  response_error_q;
  logic [19:0] response_data_q;

  // --------------------------------------------------------------------------
  // Synchronisers
  // --------------------------------------------------------------------------

  logic request_core;
  logic ring_reset_core;
  logic acknowledge_ring;
  logic core_reset_ring;

  lu_sync u_sync_request (
    .clk      (clk),
    .clear_n  (1'b1),
    .data_in  (request_toggle_q),
    .data_out (request_core)
  );

  lu_sync u_sync_ring_reset (
    .clk      (clk),
    .clear_n  (1'b1),
    .data_in  (ring_rst),
    .data_out (ring_reset_core)
  );

  lu_sync u_sync_acknowledge (
    .clk      (ring_clk),
    .clear_n  (1'b1),
    .data_in  (acknowledge_toggle_q),
    .data_out (acknowledge_ring)
  );

  lu_sync u_sync_core_reset (
    .clk      (ring_clk),
    .clear_n  (1'b1),
    .data_in  (rst),
    .data_out (core_reset_ring)
  );

  // --------------------------------------------------------------------------
  // Ring side
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    RING_IDLE,
    RING_WAIT,
    RING_ACKNOWLEDGE
  } ring_state_t;

  ring_state_t ring_state_q;
  logic [4:0]  timer_q;
  logic        response_valid_q;
  logic [2:0]  response_error_ring_q;
  logic [19:0] response_data_ring_q;

  logic        active;
  logic        in_step;
  logic        launched;
  logic        acknowledged;
  logic        timed_out;
  logic        launch;

  // A new toggle is launched only while the crossing is in step, so that the
  // late acknowledge of a timed-out request is never taken for the next one.
  assign active       = (ring_state_q != RING_IDLE) || node_request_valid;
  assign in_step      = (acknowledge_ring == request_toggle_q);
  assign launched     = (ring_state_q == RING_ACKNOWLEDGE);
  assign acknowledged = launched && in_step;
  assign timed_out    = (timer_q == TIME_OUT_CYCLES);
  assign launch       = active && !launched && in_step && !core_reset_ring && !timed_out;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_state_q     <= RING_IDLE;
      request_toggle_q <= 1'b0;
      timer_q          <= 5'd0;
      response_valid_q <= 1'b0;
    end else begin
      response_valid_q <= active && (core_reset_ring || acknowledged || timed_out);
      if (!active || core_reset_ring || acknowledged || timed_out) begin
        ring_state_q <= RING_IDLE;
        timer_q      <= 5'd0;
      end else begin
        timer_q <= timer_q + 5'd1;
        if (launch) begin
          ring_state_q     <= RING_ACKNOWLEDGE;
          request_toggle_q <= !request_toggle_q;
        end else if (!launched) begin
          ring_state_q <= RING_WAIT;
        end
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (launch) begin
      request_write_q   <= node_request_write;
      request_address_q <= node_request_address;
      request_data_q    <= node_request_data;
    end
  end

  // response_error_q and response_data_q are stable once the acknowledge is seen
  always_ff @(posedge ring_clk) begin
    if (core_reset_ring) begin
      response_error_ring_q <= ERROR_CORE_RESET;
      response_data_ring_q  <= 20'd0;
    end else if (acknowledged) begin
      response_error_ring_q <= response_error_q;
      response_data_ring_q  <= response_data_q;
    end else if (timed_out) begin
      response_error_ring_q <= ERROR_TIME_OUT;
      response_data_ring_q  <= 20'd0;
    end
  end

  assign node_response_valid = response_valid_q;
  assign node_response_error = response_error_ring_q;
  assign node_response_data  = response_data_ring_q;

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  logic clear_core;
  logic request_seen_q;
  logic pending_q;
  logic issue;
  logic core_request_valid_q;

  // While either reset is seen here, every toggle that arrives is answered
  // with error 4 and marked seen, so nothing is replayed once the clear ends.
  assign clear_core = rst || ring_reset_core;
  assign issue      = !clear_core && !pending_q && (request_core != request_seen_q);

  always_ff @(posedge clk) begin
    if (clear_core) begin
      request_seen_q       <= request_core;
      acknowledge_toggle_q <= request_core;
      core_request_valid_q <= 1'b0;
    end else begin
      core_request_valid_q <= issue;
      if (issue) begin
        request_seen_q <= request_core;
      end
      if (pending_q && core_response_valid) begin
        acknowledge_toggle_q <= request_seen_q;
      end
    end
  end

  // A ring reset alone leaves the core to answer a request it already has,
  // so pending_q is kept and that late answer is absorbed without a toggle.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= 1'b0;
    end else if (issue) begin
      pending_q <= 1'b1;
    end else if (core_response_valid) begin
      pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_core) begin
      if (acknowledge_toggle_q != request_core) begin
        response_error_q <= ERROR_CORE_RESET;
        response_data_q  <= 20'd0;
      end
    end else if (pending_q && core_response_valid) begin
      response_error_q <= core_response_error;
      response_data_q  <= core_response_data;
    end
  end

  // request_*_q are stable once the request toggle is seen
  always_ff @(posedge clk) begin
    if (issue) begin
      core_request_write   <= request_write_q;
      core_request_address <= request_address_q;
      core_request_data    <= request_data_q;
    end
  end

  assign core_request_valid = core_request_valid_q;

endmodule
