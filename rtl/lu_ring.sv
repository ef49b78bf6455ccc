// ============================================================================
// lu_ring.sv
// Register ring node with forwarding and local registers
// ============================================================================

module lu_ring (
  input  logic        ring_clk,
  input  logic        ring_rst,

  input  logic        ring_in_valid,
  input  logic [39:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [39:0] ring_out_data,
  input  logic [4:0]  ring_node_id,

  output logic        node_request_valid,
  output logic        node_request_write,
  output logic [7:0]  node_request_address,
  output logic [19:0] node_request_data,
  input  logic        node_response_valid,
  input  logic [2:0]  node_response_error,
  input  logic [19:0] node_response_data
);

  // --------------------------------------------------------------------------
  // Flit fields and register map
  // --------------------------------------------------------------------------

  localparam logic [1:0] KIND_WRITE    = 2'd0;
  localparam logic [1:0] KIND_READ     = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_ERROR    = 2'd3;

  localparam logic [7:0] ADDRESS_NODE_ID     = 8'h00;
  localparam logic [7:0] ADDRESS_RING_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_COMMAND     = 8'h10;
  localparam logic [7:0] ADDRESS_STATUS      = 8'h11;

  localparam logic [19:0] ERROR_NOT_MAPPED = 20'd1;

  logic [4:0]  in_destination;
  logic [4:0]  in_source;
  logic [1:0]  in_kind;
  logic [7:0]  in_address;
  logic [19:0] in_data;

  assign in_destination = ring_in_data[39:35];
  assign in_source      = ring_in_data[34:30];
  assign in_kind        = ring_in_data[29:28];
  assign in_address     = ring_in_data[27:20];
  assign in_data        = ring_in_data[19:0];

  // --------------------------------------------------------------------------
  // Request decode
  // --------------------------------------------------------------------------

  logic slot_valid_q;
  logic core_wait_q;
  logic overrun_q;

  logic forward;
  logic own_request;
  logic node_busy;
  logic accept;
  logic in_write;
  logic core_address;
  logic accept_core;
  logic accept_local;

  assign forward      = ring_in_valid && (in_destination != ring_node_id);
  assign own_request  = ring_in_valid && (in_destination == ring_node_id) && ((in_kind == KIND_WRITE) || (in_kind == KIND_READ));
  assign node_busy    = core_wait_q || slot_valid_q;
  assign accept       = own_request && !node_busy;
  assign in_write     = (in_kind == KIND_WRITE);
  assign core_address = (in_address == ADDRESS_COMMAND) || (in_address == ADDRESS_STATUS) || (in_address[7:6] == 2'b01);
  assign accept_core  = accept && core_address;
  assign accept_local = accept && !core_address;

  // local register response
  logic [1:0]  local_kind;
  logic [19:0] local_data;

  always_comb begin
    local_kind = KIND_RESPONSE;
    local_data = 20'd0;
    if (in_address == ADDRESS_NODE_ID) begin
      if (in_write) begin
        local_kind = KIND_ERROR;
        local_data = ERROR_NOT_MAPPED;
      end else begin
        local_data = {15'd0, ring_node_id};
      end
    end else if (in_address == ADDRESS_RING_STATUS) begin
      if (!in_write) begin
        local_data = {19'd0, overrun_q};
      end
    end else begin
      local_kind = KIND_ERROR;
      local_data = ERROR_NOT_MAPPED;
    end
  end

  // --------------------------------------------------------------------------
  // RING_STATUS
  // --------------------------------------------------------------------------

  logic clear_overrun;

  assign clear_overrun = accept_local && in_write && (in_address == ADDRESS_RING_STATUS) && in_data[0];

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      overrun_q <= 1'b0;
    end else if (own_request && node_busy) begin
      overrun_q <= 1'b1;
    end else if (clear_overrun) begin
      overrun_q <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Core register request
  // --------------------------------------------------------------------------

  // Source and address are kept for the response, write and data for the crossing.
  logic        request_valid_q;
  logic [4:0]  request_source_q;
  logic        request_write_q;
  logic [7:0]  request_address_q;
  logic [19:0] request_data_q;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      core_wait_q     <= 1'b0;
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= accept_core;
      if (accept_core) begin
        core_wait_q <= 1'b1;
      end else if (node_response_valid) begin
        core_wait_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (accept) begin
      request_source_q  <= in_source;
      request_write_q   <= in_write;
      request_address_q <= in_address;
      request_data_q    <= in_data;
    end
  end

  assign node_request_valid   = request_valid_q;
  assign node_request_write   = request_write_q;
  assign node_request_address = request_address_q;
  assign node_request_data    = request_data_q;

  // --------------------------------------------------------------------------
  // Response slot
  // --------------------------------------------------------------------------

  logic        slot_out;
  logic [39:0] slot_q;
  logic [1:0]  core_kind;
  logic [19:0] core_data;

  // forwarded flits always win ring_out, so a response waits here for an idle cycle
  assign slot_out  = slot_valid_q && !forward;
  assign core_kind = (node_response_error == 3'd0) ? KIND_RESPONSE : KIND_ERROR;
  assign core_data = (node_response_error == 3'd0) ? node_response_data : {17'd0, node_response_error};

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      slot_valid_q <= 1'b0;
    end else if (accept_local || (core_wait_q && node_response_valid)) begin
      slot_valid_q <= 1'b1;
    end else if (slot_out) begin
      slot_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (accept_local) begin
      slot_q <= {in_source, ring_node_id, local_kind, in_address, local_data};
    end else if (core_wait_q && node_response_valid) begin
      slot_q <= {request_source_q, ring_node_id, core_kind, request_address_q, core_data};
    end
  end

  // --------------------------------------------------------------------------
  // Ring output
  // --------------------------------------------------------------------------

  logic        out_valid_q;
  logic [39:0] out_data_q;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= forward || slot_valid_q;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (forward) begin
      out_data_q <= ring_in_data;
    end else if (slot_valid_q) begin
      out_data_q <= slot_q;
    end
  end

  // ring_out_valid falls with the asynchronous assertion of the ring reset
  assign ring_out_valid = out_valid_q && !ring_rst;
  assign ring_out_data  = out_data_q;

endmodule
