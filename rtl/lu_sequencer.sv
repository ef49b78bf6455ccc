// ============================================================================
// lu_sequencer.sv
// Command, recursion and pass sequencer with register decode
// ============================================================================

module lu_sequencer (
  input  logic        clk,
  input  logic        rst,

  // Core registers
  input  logic        core_request_valid,
  input  logic        core_request_write,
  input  logic [7:0]  core_request_address,
  input  logic [19:0] core_request_data,
  output logic        core_response_valid,
  output logic [2:0]  core_response_error,
  output logic [19:0] core_response_data,
  output logic        busy,

  // Streams
  output logic        load_enable,
  output logic [11:0] load_beats,
  input  logic        load_valid,
  output logic        load_take,
  output logic        store_read,
  input  logic        store_credit,

  // Bank requests
  output logic        c_read_valid,
  output logic [2:0]  c_read_bank,
  output logic [7:0]  c_read_address,
  output logic        write_valid,
  output logic [2:0]  write_bank,
  output logic [7:0]  write_address,

  // Pass steps
  output logic        step_valid,
  output logic        step_select,
  output logic        step_last,
  output logic        step_a_operand,
  output logic        step_load,
  output logic [2:0]  step_element,
  output logic [2:0]  load_bank,
  output logic [7:0]  load_row,
  output logic [7:0]  load_row_valid,
  output logic        step_b_operand,
  output logic        step_b_read,
  output logic [2:0]  step_b_bank,
  output logic [7:0]  step_b_address,

  // Rank-one elements
  output logic        rank_valid,
  output logic [2:0]  rank_lane,
  output logic        rank_select,
  output logic        rank_operand,
  output logic [3:0]  rank_index,

  // Row swaps and pivot row
  output logic        swap_read_valid,
  output logic [2:0]  swap_read_bank,
  output logic [7:0]  swap_read_address,
  output logic        hold_mode,
  output logic        pivot_load,
  output logic [2:0]  pivot_lane,
  output logic        pivot_nonzero,

  // Drain chain
  output logic        shift_request,
  output logic        shift_from_spine,
  output logic        shift_push,
  output logic        array_enable,

  // Write data
  output logic        write_load,
  output logic [1:0]  write_source,
  output logic        write_merge,
  output logic [2:0]  write_merge_lane,
  output logic [3:0]  write_merge_index,
  output logic        hold_load,

  // Pivot search
  output logic        search_clear,
  output logic        search_valid,
  output logic        search_scale,
  output logic        search_last,
  output logic        search_source,
  output logic [2:0]  search_lane,
  output logic [7:0]  search_address,
  input  logic        search_done,
  input  logic [7:0]  best_address,
  input  logic        best_zero,
  output logic        record_valid,
  output logic [5:0]  record_column,
  output logic [5:0]  pivot_read_index,
  input  logic [7:0]  pivot_read_data
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [1:0] OPCODE_LOAD   = 2'd0;
  localparam logic [1:0] OPCODE_FACTOR = 2'd1;
  localparam logic [1:0] OPCODE_STORE  = 2'd2;
  localparam logic [1:0] OPCODE_SCHUR  = 2'd3;

  localparam logic [7:0] ADDRESS_COMMAND = 8'h10;
  localparam logic [7:0] ADDRESS_STATUS  = 8'h11;

  localparam logic [2:0] ERROR_NONE       = 3'd0;
  localparam logic [2:0] ERROR_NOT_MAPPED = 3'd1;
  localparam logic [2:0] ERROR_BUSY       = 3'd2;
  localparam logic [2:0] ERROR_INVALID    = 3'd3;

  localparam logic [1:0] SOURCE_SPINE = 2'd0;
  localparam logic [1:0] SOURCE_C_BUS = 2'd1;
  localparam logic [1:0] SOURCE_HOLD  = 2'd2;

  // Stream pass period and its slots. An even bank takes its B reads on one
  // cycle parity and its C reads and result writes on the other, an odd bank
  // the reverse, and C reads and writes fall two cycles apart in a four-cycle
  // frame, so no single-port bank ever sees two accesses in one cycle.
  localparam logic [5:0] PASS_LAST_STEP   = 6'd62;
  localparam logic [5:0] PASS_SHIFT_FIRST = 6'd18;
  localparam logic [5:0] PASS_WRITE_FIRST = 6'd24;
  localparam logic [5:0] PASS_FLUSH_END   = 6'd54;
  localparam logic [4:0] PASS_LOCK        = 5'd21;

  // Leaf pair period and its slots. The leaf bank is read for the scale in
  // slots 0 to 15, read for C in slots 32 to 61 and written in slots 38 to 67,
  // with reads and writes on different cycles of each four-cycle frame.
  // Rank-one ops start 7 slots after the first scale read, the latency of
  // the read and the scale, and the last of their swaps is done before the
  // first drain shift.
  localparam logic [6:0] PAIR_RANK_FIRST  = 7'd7;
  localparam logic [6:0] PAIR_REREAD      = 7'd16;
  localparam logic [6:0] PAIR_PIVOT_WRITE = 7'd18;
  localparam logic [6:0] PAIR_SHIFT_FIRST = 7'd32;
  localparam logic [6:0] PAIR_WRITE_FIRST = 7'd38;
  localparam logic [6:0] PAIR_SNOOP_LAST  = 7'd68;
  localparam logic [6:0] PAIR_END         = 7'd68;

  // Cycles from the search result to the first scale read, so that the
  // first scale operand meets the reciprocal 13 cycles after the pivot
  localparam logic [3:0] TURN_PIVOT_LOAD = 4'd2;
  localparam logic [3:0] TURN_END        = 4'd8;

  localparam logic [2:0] STORE_CREDITS = 3'd5;

  // ==========================================================================
  // Command register and status
  // ==========================================================================

  logic [8:0]  command_q;
  logic        busy_q;
  logic        singular_q;
  logic [5:0]  first_singular_q;
  logic        rejected_q;
  logic        start;
  logic        finish;

  logic [1:0]  request_opcode;
  logic [8:0]  request_rows;
  logic [1:0]  request_width;
  logic        request_invalid;
  logic        request_is_command;
  logic        request_is_status;
  logic        request_is_pivot;

  assign request_opcode     = core_request_data[1:0];
  assign request_rows       = {core_request_data[6:2], 3'b000} + 9'd8;
  assign request_width      = core_request_data[8:7];
  assign request_invalid    = (request_opcode == OPCODE_FACTOR) && (request_rows < (9'd8 << request_width));
  assign request_is_command = (core_request_address == ADDRESS_COMMAND);
  assign request_is_status  = (core_request_address == ADDRESS_STATUS);
  assign request_is_pivot   = (core_request_address[7:6] == 2'b01);

  assign start = core_request_valid && core_request_write && request_is_command && !busy_q && !request_invalid;

  assign pivot_read_index = core_request_address[5:0];

  logic        response_valid_q;
  logic [2:0]  response_error_q;
  logic [19:0] response_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid_q <= 1'b0;
    end else begin
      response_valid_q <= core_request_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_error_q <= ERROR_NONE;
    response_data_q  <= 20'd0;
    if (core_request_write) begin
      if (!request_is_command) begin
        response_error_q <= ERROR_NOT_MAPPED;
      end else if (busy_q) begin
        response_error_q <= ERROR_BUSY;
      end else if (request_invalid) begin
        response_error_q <= ERROR_INVALID;
      end
    end else if (request_is_command) begin
      response_data_q <= {11'd0, command_q};
    end else if (request_is_status) begin
      response_data_q <= {11'd0, rejected_q, first_singular_q, singular_q, busy_q};
    end else if (request_is_pivot) begin
      response_data_q <= {12'd0, pivot_read_data};
    end else begin
      response_error_q <= ERROR_NOT_MAPPED;
    end
  end

  assign core_response_valid = response_valid_q;
  assign core_response_error = response_error_q;
  assign core_response_data  = response_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_q  <= 9'd0;
      rejected_q <= 1'b0;
    end else if (core_request_valid && core_request_write && request_is_command && !busy_q) begin
      rejected_q <= request_invalid;
      if (!request_invalid) begin
        command_q <= core_request_data[8:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b0;
    end else if (start) begin
      busy_q <= 1'b1;
    end else if (finish) begin
      busy_q <= 1'b0;
    end
  end

  assign busy = busy_q;

  // Command fields of the running command. The row count is registered
  // with the command, because the row compares of the bank requests cannot
  // also carry its adder.
  logic [1:0] opcode;
  logic [8:0] rows;
  logic [3:0] blocks;
  logic [1:0] width_code;

  always_ff @(posedge clk) begin
    if (rst) begin
      rows <= 9'd8;
    end else if (start) begin
      rows <= request_rows;
    end
  end

  assign opcode     = command_q[1:0];
  assign width_code = command_q[8:7];
  assign blocks     = 4'd1 << width_code;

  // ==========================================================================
  // Engines
  // ==========================================================================

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_LOAD,
    ENGINE_STORE,
    ENGINE_STREAM,
    ENGINE_LEAF
  } engine_t;

  engine_t engine_q;
  logic    engine_done;
  logic    stream_start;
  logic    leaf_start;

  // --------------------------------------------------------------------------
  // Factor recursion
  // --------------------------------------------------------------------------

  // After leaf l the node whose left half ends there is solved and updated.
  // Its width is 16 times two to the number of trailing ones of l, which
  // walks the stack of 64, 32 and 16 column nodes without storing it.
  typedef enum logic [1:0] {
    STEP_LEAF,
    STEP_SOLVE,
    STEP_UPDATE
  } factor_step_t;

  factor_step_t factor_step_q;
  logic [2:0]   leaf_index_q;
  logic [5:0]   solve_row_q;
  logic [1:0]   node_level;
  logic [5:0]   node_half;
  logic [5:0]   node_first;
  logic         last_leaf;
  logic [5:0]   leaf_first;

  always_comb begin
    node_level = 2'd0;
    if (leaf_index_q[0]) begin
      node_level = 2'd1;
      if (leaf_index_q[1]) begin
        node_level = 2'd2;
      end
    end
  end

  assign node_half  = 6'd8 << node_level;
  assign node_first = {leaf_index_q + 3'd1, 3'b000} - node_half;
  assign last_leaf  = ({1'b0, leaf_index_q} == blocks - 4'd1);
  assign leaf_first = start ? 6'd0 : {leaf_index_q + 3'd1, 3'b000};

  // --------------------------------------------------------------------------
  // Stream pass parameters
  // --------------------------------------------------------------------------

  logic       stream_mode_q;
  logic [7:0] pass_row_first_q;
  logic [8:0] pass_row_end_q;
  logic [5:0] pass_depth_q;
  logic [5:0] pass_column_q;
  logic [5:0] pass_u_row_q;
  logic [2:0] pass_right_q;
  logic       pass_single_q;
  logic       pass_double_q;
  logic [6:0] pass_count_q;

  logic       next_stream_mode;
  logic [7:0] next_row_first;
  logic [8:0] next_row_end;
  logic [5:0] next_depth;
  logic [5:0] next_column;
  logic [5:0] next_u_row;
  logic [2:0] next_right;
  logic       next_single;
  logic       next_double;
  logic [8:0] next_row_span;
  logic [5:0] next_groups;

  // --------------------------------------------------------------------------
  // Engine sequencing
  // --------------------------------------------------------------------------

  always_comb begin
    stream_start     = 1'b0;
    leaf_start       = 1'b0;
    finish           = 1'b0;
    next_stream_mode = 1'b0;
    next_row_first   = 8'd0;
    next_row_end     = rows;
    next_depth       = 6'd32;
    next_column      = 6'd0;
    next_u_row       = 6'd0;
    next_right       = 3'd4;
    next_single      = 1'b0;
    next_double      = 1'b1;

    if (start) begin
      if (request_opcode == OPCODE_SCHUR) begin
        stream_start     = 1'b1;
        next_stream_mode = 1'b1;
        next_row_end     = request_rows;
      end else if (request_opcode == OPCODE_FACTOR) begin
        leaf_start = 1'b1;
      end
    end else if (engine_done) begin
      if ((engine_q != ENGINE_LEAF) && (engine_q != ENGINE_STREAM)) begin
        finish = 1'b1;
      end else if (opcode == OPCODE_SCHUR) begin
        finish = 1'b1;
      end else if ((factor_step_q == STEP_LEAF) && last_leaf) begin
        finish = 1'b1;
      end else if (factor_step_q == STEP_UPDATE) begin
        leaf_start = 1'b1;
      end else begin
        stream_start = 1'b1;
      end
    end

    // Solve steps and the update of the current node
    if ((opcode == OPCODE_FACTOR) && !start) begin
      next_right  = node_first[5:3] + node_half[5:3];
      next_single = (node_half == 6'd8);
      next_double = (node_half == 6'd32);
      if ((factor_step_q == STEP_SOLVE) && (solve_row_q != node_first + node_half - 6'd2)) begin
        next_row_first = {2'b00, solve_row_q} + 8'd2;
        next_row_end   = {3'b000, node_first} + {3'b000, node_half};
        next_depth     = 6'd1;
        next_column    = solve_row_q + 6'd1;
        next_u_row     = solve_row_q + 6'd1;
      end else if ((factor_step_q == STEP_SOLVE) || (factor_step_q == STEP_UPDATE)) begin
        next_row_first = {2'b00, node_first} + {2'b00, node_half};
        next_row_end   = rows;
        next_depth     = node_half;
        next_column    = node_first;
        next_u_row     = node_first;
      end else begin
        next_row_first = {2'b00, node_first} + 8'd1;
        next_row_end   = {3'b000, node_first} + {3'b000, node_half};
        next_depth     = 6'd1;
        next_column    = node_first;
        next_u_row     = node_first;
      end
    end
  end

  assign next_row_span = next_row_end - {1'b0, next_row_first};
  assign next_groups   = 6'(({1'b0, next_row_span} + 10'd7) >> 3);

  always_ff @(posedge clk) begin
    if (rst) begin
      factor_step_q <= STEP_LEAF;
      leaf_index_q  <= 3'd0;
      solve_row_q   <= 6'd0;
    end else if (start) begin
      factor_step_q <= STEP_LEAF;
      leaf_index_q  <= 3'd0;
    end else if (engine_done && (opcode == OPCODE_FACTOR) && !finish) begin
      case (factor_step_q)
        STEP_LEAF: begin
          factor_step_q <= STEP_SOLVE;
          solve_row_q   <= node_first;
        end
        STEP_SOLVE: begin
          if (solve_row_q == node_first + node_half - 6'd2) begin
            factor_step_q <= STEP_UPDATE;
          end else begin
            solve_row_q <= solve_row_q + 6'd1;
          end
        end
        default: begin
          factor_step_q <= STEP_LEAF;
          leaf_index_q  <= leaf_index_q + 3'd1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_mode_q <= 1'b0;
    end else if (stream_start) begin
      stream_mode_q <= next_stream_mode;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_start) begin
      pass_row_first_q <= next_row_first;
      pass_row_end_q   <= next_row_end;
      pass_depth_q     <= next_depth;
      pass_column_q    <= next_column;
      pass_u_row_q     <= next_u_row;
      pass_right_q     <= next_right;
      pass_single_q    <= next_single;
      pass_double_q    <= next_double;
      pass_count_q     <= next_double ? {next_groups, 1'b0} : {1'b0, next_groups};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_q <= ENGINE_IDLE;
    end else if (start && (request_opcode == OPCODE_LOAD)) begin
      engine_q <= ENGINE_LOAD;
    end else if (start && (request_opcode == OPCODE_STORE)) begin
      engine_q <= ENGINE_STORE;
    end else if (stream_start) begin
      engine_q <= ENGINE_STREAM;
    end else if (leaf_start) begin
      engine_q <= ENGINE_LEAF;
    end else if (finish) begin
      engine_q <= ENGINE_IDLE;
    end
  end

  // ==========================================================================
  // Load and store
  // ==========================================================================

  // Beats run block by block, rows within a block
  logic [11:0] beat_total;
  logic [11:0] take_count_q;
  logic        load_took_q;
  logic [2:0]  load_block_q;
  logic [7:0]  load_row_q;
  logic [2:0]  load_wait_q;
  logic [2:0]  write_block_q;
  logic [7:0]  write_row_q;
  logic [11:0] store_count_q;
  logic [2:0]  store_block_q;
  logic [7:0]  store_row_q;
  logic [2:0]  credits_q;
  logic        store_issue;
  logic        load_active;

  assign beat_total  = {3'd0, rows} << width_code;
  assign load_active = (engine_q == ENGINE_LOAD);
  assign store_issue = (engine_q == ENGINE_STORE) && (store_count_q != beat_total) && (credits_q != 3'd0);

  always_ff @(posedge clk) begin
    if (rst || start) begin
      take_count_q  <= 12'd0;
      load_block_q  <= 3'd0;
      load_row_q    <= 8'd0;
      load_wait_q   <= 3'd0;
      store_count_q <= 12'd0;
      store_block_q <= 3'd0;
      store_row_q   <= 8'd0;
    end else begin
      if (load_take) begin
        take_count_q <= take_count_q + 12'd1;
      end
      if (load_take && load_active) begin
        load_row_q <= load_row_q + 8'd1;
        if ({1'b0, load_row_q} + 9'd1 == rows) begin
          load_row_q   <= 8'd0;
          load_block_q <= load_block_q + 3'd1;
        end
      end
      if (load_active && (take_count_q == beat_total) && (load_wait_q != 3'd4)) begin
        load_wait_q <= load_wait_q + 3'd1;
      end
      if (store_issue) begin
        store_count_q <= store_count_q + 12'd1;
        store_row_q   <= store_row_q + 8'd1;
        if ({1'b0, store_row_q} + 9'd1 == rows) begin
          store_row_q   <= 8'd0;
          store_block_q <= store_block_q + 3'd1;
        end
      end
    end
  end

  // Bank and row of the beat taken last cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      load_took_q <= 1'b0;
    end else begin
      load_took_q <= load_take && load_active;
    end
  end

  always_ff @(posedge clk) begin
    if (load_take) begin
      write_block_q <= load_block_q;
      write_row_q   <= load_row_q;
    end
  end

  // ==========================================================================
  // Stream engine: 8 x 16 passes
  // ==========================================================================

  // Period m (m = -1 primes, m = N flushes) feeds pass m, reads C of pass m+1
  // and writes the results of pass m-1; period_q holds m+1.
  logic [7:0]  period_q;
  logic [5:0]  slot_q;
  logic [4:0]  phase_count_q;
  logic [4:0]  lock_q;
  logic        stream_active;
  logic        feed_pass;
  logic        flush_period;
  logic [6:0]  step_slot;
  logic [5:0]  step_index;
  logic        step_window;
  logic        last_step_slot;
  logic        stall;
  logic        step_issue;
  logic        need_c;
  logic        need_push;
  logic        stream_want;
  logic        stream_shift;
  logic        stream_end;

  logic [11:0] stream_beats;

  assign stream_active  = (engine_q == ENGINE_STREAM);
  assign stream_beats   = load_active ? beat_total : {1'b0, pass_count_q, 4'b0000};
  assign feed_pass      = (period_q != 8'd0) && (period_q <= {1'b0, pass_count_q});
  assign flush_period   = (period_q == {1'b0, pass_count_q} + 8'd1);
  assign step_slot      = {1'b0, slot_q} + {pass_depth_q, 1'b0} - 7'd64;
  assign step_index     = 6'(step_slot >> 1);
  assign step_window    = feed_pass ? (({1'b0, slot_q} + {pass_depth_q, 1'b0}) >= 7'd64) : (slot_q >= PASS_LAST_STEP);
  assign last_step_slot = (slot_q == PASS_LAST_STEP) && !flush_period;

  // Streamed C and results: shifts are taken when the beat and a store credit
  // are there, never inside the swap window of the pass being fed.
  assign need_c      = (period_q + 8'd1 <= {1'b0, pass_count_q});
  assign need_push   = (period_q >= 8'd2);
  assign stream_want = stream_active && stream_mode_q && (lock_q == 5'd0) && (phase_count_q != 5'd16)
                    && (!need_push || (credits_q != 3'd0));
  assign stream_shift = stream_want && (!need_c || load_valid);
  assign stall        = stream_mode_q && last_step_slot && (phase_count_q != 5'd16);
  assign step_issue   = stream_active && !flush_period && step_window && !stall;
  assign stream_end   = stream_mode_q ? (flush_period && (phase_count_q == 5'd16) && (credits_q == STORE_CREDITS))
                                      : (flush_period && (slot_q == PASS_FLUSH_END));

  always_ff @(posedge clk) begin
    if (rst) begin
      period_q      <= 8'd0;
      slot_q        <= 6'd0;
      phase_count_q <= 5'd0;
      lock_q        <= 5'd0;
    end else if (stream_start) begin
      period_q      <= 8'd0;
      slot_q        <= 6'd0;
      phase_count_q <= 5'd0;
      lock_q        <= 5'd0;
    end else if (stream_active) begin
      if (!stall && !stream_end && !(flush_period && (slot_q == 6'd63))) begin
        slot_q <= slot_q + 6'd1;
        if (slot_q == 6'd63) begin
          period_q <= period_q + 8'd1;
        end
      end
      if (step_issue && last_step_slot) begin
        lock_q        <= PASS_LOCK;
        phase_count_q <= 5'd0;
      end else begin
        if (lock_q != 5'd0) begin
          lock_q <= lock_q - 5'd1;
        end
        if (stream_shift) begin
          phase_count_q <= phase_count_q + 5'd1;
        end
      end
    end
  end

  // Pass geometry: row group outer, 16-column half inner
  function automatic logic [7:0] pass_base(input logic [5:0] pass, input logic [7:0] first, input logic two);
    logic [4:0] group;
    group = two ? pass[5:1] : pass[4:0];
    return first + {group, 3'b000};
  endfunction

  logic [5:0] feed_index;
  logic [6:0] in_index;
  logic [5:0] out_index;
  logic [7:0] feed_base;
  logic [7:0] in_base;
  logic [7:0] out_base;
  logic [2:0] feed_x;
  logic [2:0] feed_y;
  logic [2:0] in_x;
  logic [2:0] in_y;
  logic [2:0] out_x;
  logic [2:0] out_y;

  assign feed_index = 6'(period_q - 8'd1);
  assign in_index   = period_q[6:0];
  assign out_index  = 6'(period_q - 8'd2);
  assign feed_base  = pass_base(feed_index, pass_row_first_q, pass_double_q);
  assign in_base    = pass_base(in_index[5:0], pass_row_first_q, pass_double_q);
  assign out_base   = pass_base(out_index, pass_row_first_q, pass_double_q);
  assign feed_x     = pass_right_q + {1'b0, pass_double_q && feed_index[0], 1'b0};
  assign in_x       = pass_right_q + {1'b0, pass_double_q && in_index[0], 1'b0};
  assign out_x      = pass_right_q + {1'b0, pass_double_q && out_index[0], 1'b0};
  assign feed_y     = pass_single_q ? pass_right_q : feed_x + 3'd1;
  assign in_y       = pass_single_q ? pass_right_q : in_x + 3'd1;
  assign out_y      = pass_single_q ? pass_right_q : out_x + 3'd1;

  // Frame slots: beats 2f and 2f+1 of the shift phase in slots 4f and 4f+1
  logic       frame_shift;
  logic       frame_write;
  logic [3:0] frame_beat_shift;
  logic [3:0] frame_beat_write;
  logic [5:0] shift_offset;
  logic [5:0] write_offset;

  assign shift_offset     = slot_q - PASS_SHIFT_FIRST;
  assign write_offset     = slot_q - PASS_WRITE_FIRST;
  assign frame_shift      = (slot_q >= PASS_SHIFT_FIRST) && (shift_offset < 6'd32) && !shift_offset[1];
  assign frame_write      = (slot_q >= PASS_WRITE_FIRST) && (write_offset < 6'd32) && !write_offset[1];
  assign frame_beat_shift = {shift_offset[4:2], shift_offset[0]};
  assign frame_beat_write = {write_offset[4:2], write_offset[0]};

  // ==========================================================================
  // Leaf engine: rank-one pairs
  // ==========================================================================

  typedef enum logic [2:0] {
    LEAF_PERIOD,
    LEAF_SEARCH,
    LEAF_WAIT,
    LEAF_TURN
  } leaf_state_t;

  leaf_state_t leaf_state_q;
  logic [5:0]  column_q;
  logic [7:0]  pivot_q;
  logic        zero_q;
  logic [1:0]  dummy_q;
  logic [3:0]  pair_q;
  logic [6:0]  pair_slot_q;
  logic [8:0]  search_row_q;
  logic [3:0]  turn_q;
  logic [4:0]  swap_slot_q;
  logic        swap_active_q;
  logic [2:0]  leaf_bank;
  logic [8:0]  column_rows;
  logic [4:0]  column_pairs;
  logic        next_continues;
  logic        last_column;
  logic        dummy;
  logic        leaf_active;
  logic [8:0]  pair_base;
  logic [8:0]  in_pair_base;
  logic        in_exists;

  assign leaf_active    = (engine_q == ENGINE_LEAF);
  assign leaf_bank      = column_q[5:3];
  assign column_rows    = rows - {3'b000, column_q};
  assign column_pairs   = 5'((column_rows + 9'd15) >> 4);
  assign last_column    = (column_q[2:0] == 3'd7);
  assign next_continues = !last_column && (column_rows >= 9'd49);
  assign dummy          = (dummy_q != 2'd0);
  assign pair_base      = {3'b000, column_q} + {1'b0, pair_q, 4'b0000};

  // C of the period two ahead, which may be a pair of the next column
  always_comb begin
    in_exists    = 1'b1;
    in_pair_base = {3'b000, column_q} + {1'b0, pair_q, 4'b0000} + 9'd32;
    if (dummy_q == 2'd2) begin
      in_pair_base = {3'b000, column_q};
    end else if (dummy_q == 2'd1) begin
      in_pair_base = {3'b000, column_q} + 9'd16;
    end else if ({1'b0, pair_q} + 5'd2 >= column_pairs) begin
      in_exists    = next_continues;
      in_pair_base = {3'b000, column_q} + 9'd1 + {({1'b0, pair_q} + 5'd2 - column_pairs), 4'b0000};
    end
  end

  // Slot decode within a pair period
  logic [6:0] pair_shift_offset;
  logic [6:0] pair_write_offset;
  logic [6:0] pair_snoop_offset;
  logic       pair_shift;
  logic       pair_write;
  logic       pair_snoop;
  logic [3:0] pair_beat_shift;
  logic [3:0] pair_beat_write;
  logic [3:0] pair_beat_snoop;
  logic [8:0] shift_row;
  logic [8:0] write_row;
  logic [8:0] snoop_row;
  logic [7:0] write_target;
  logic [7:0] snoop_target;
  logic       write_row_valid;
  logic       snoop_row_valid;
  logic [8:0] scale_row;
  logic [8:0] rank_row;
  logic [3:0] rank_element;

  assign pair_shift_offset = pair_slot_q - PAIR_SHIFT_FIRST;
  assign pair_write_offset = pair_slot_q - PAIR_WRITE_FIRST;
  assign pair_snoop_offset = pair_slot_q - PAIR_WRITE_FIRST - 7'd1;
  assign pair_shift = (pair_slot_q >= PAIR_SHIFT_FIRST) && (pair_shift_offset < 7'd32) && !pair_shift_offset[1];
  assign pair_write = (pair_slot_q >= PAIR_WRITE_FIRST) && (pair_write_offset < 7'd32) && !pair_write_offset[1];
  assign pair_snoop = (pair_slot_q >= PAIR_WRITE_FIRST + 7'd1) && (pair_snoop_offset < 7'd32) && !pair_snoop_offset[1];
  assign pair_beat_shift = {pair_shift_offset[4:2], pair_shift_offset[0]};
  assign pair_beat_write = {pair_write_offset[4:2], pair_write_offset[0]};
  assign pair_beat_snoop = {pair_snoop_offset[4:2], pair_snoop_offset[0]};

  // Beat i carries pair row 15-i: the first row of a pair leaves the chain
  // last, so the search of the next column ends at a fixed slot.
  assign shift_row       = in_pair_base + {5'd0, ~pair_beat_shift};
  assign write_row       = pair_base + {5'd0, ~pair_beat_write};
  assign snoop_row       = pair_base + {5'd0, ~pair_beat_snoop};
  assign write_target    = (write_row[7:0] == {2'b00, column_q}) ? pivot_q : write_row[7:0];
  assign snoop_target    = (snoop_row[7:0] == {2'b00, column_q}) ? pivot_q : snoop_row[7:0];
  assign write_row_valid = (write_row < rows) && (write_row[7:0] != pivot_q) && !dummy;
  assign snoop_row_valid = (snoop_row < rows) && (snoop_row[7:0] != pivot_q) && !dummy;
  assign scale_row       = pair_base + {2'b00, pair_slot_q};
  assign rank_element    = 4'(pair_slot_q - PAIR_RANK_FIRST);
  assign rank_row        = pair_base + {5'd0, rank_element};

  logic pair_end;
  logic column_end;

  assign pair_end   = leaf_active && (leaf_state_q == LEAF_PERIOD) && (pair_slot_q == PAIR_END);
  assign column_end = pair_end && !dummy && ({1'b0, pair_q} + 5'd1 == column_pairs);

  always_ff @(posedge clk) begin
    if (rst) begin
      leaf_state_q <= LEAF_PERIOD;
      dummy_q      <= 2'd0;
      pair_q       <= 4'd0;
      pair_slot_q  <= 7'd0;
      search_row_q <= 9'd0;
      turn_q       <= 4'd0;
    end else if (leaf_start) begin
      leaf_state_q <= LEAF_PERIOD;
      dummy_q      <= 2'd2;
      pair_q       <= 4'd0;
      pair_slot_q  <= 7'd0;
    end else if (leaf_active) begin
      case (leaf_state_q)
        LEAF_PERIOD: begin
          pair_slot_q <= pair_slot_q + 7'd1;
          if (pair_end) begin
            pair_slot_q <= 7'd0;
            if (dummy_q == 2'd2) begin
              dummy_q <= 2'd1;
            end else if (dummy_q == 2'd1) begin
              dummy_q      <= 2'd0;
              leaf_state_q <= LEAF_SEARCH;
              search_row_q <= {3'b000, column_q};
            end else if (!column_end) begin
              pair_q <= pair_q + 4'd1;
            end else if (next_continues) begin
              pair_q       <= 4'd0;
              leaf_state_q <= LEAF_WAIT;
            end else if (!last_column) begin
              pair_q  <= 4'd0;
              dummy_q <= 2'd2;
            end
          end
        end
        LEAF_SEARCH: begin
          search_row_q <= search_row_q + 9'd1;
          if (search_row_q + 9'd1 == rows) begin
            leaf_state_q <= LEAF_WAIT;
          end
        end
        LEAF_WAIT: begin
          turn_q <= 4'd1;
          if (search_done) begin
            leaf_state_q <= LEAF_TURN;
          end
        end
        default: begin
          turn_q <= turn_q + 4'd1;
          if (turn_q == TURN_END) begin
            leaf_state_q <= LEAF_PERIOD;
            pair_slot_q  <= 7'd0;
          end
        end
      endcase
    end
  end

  // Column and pivot
  always_ff @(posedge clk) begin
    if (leaf_start) begin
      column_q <= leaf_first;
      pivot_q  <= {2'b00, leaf_first};
      zero_q   <= 1'b1;
    end else if (leaf_active && column_end && !last_column) begin
      column_q <= column_q + 6'd1;
      pivot_q  <= {2'b00, column_q} + 8'd1;
      zero_q   <= 1'b1;
    end else if (leaf_active && (leaf_state_q == LEAF_WAIT) && search_done) begin
      pivot_q <= best_address;
      zero_q  <= best_zero;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      singular_q       <= 1'b0;
      first_singular_q <= 6'd0;
    end else if (start && (request_opcode == OPCODE_FACTOR)) begin
      singular_q       <= 1'b0;
      first_singular_q <= 6'd0;
    end else if (leaf_active && (leaf_state_q == LEAF_WAIT) && search_done && best_zero && !singular_q) begin
      singular_q       <= 1'b1;
      first_singular_q <= column_q;
    end
  end

  // Background swap of rows k and p in the other banks of the panel,
  // two cycles a bank through the one holding register
  always_ff @(posedge clk) begin
    if (rst) begin
      swap_active_q <= 1'b0;
      swap_slot_q   <= 5'd0;
    end else if (leaf_active && (leaf_state_q == LEAF_WAIT) && search_done) begin
      swap_active_q <= !best_zero && (best_address != {2'b00, column_q});
      swap_slot_q   <= 5'd0;
    end else if (swap_active_q) begin
      swap_slot_q <= swap_slot_q + 5'd1;
      if (swap_slot_q == 5'd19) begin
        swap_active_q <= 1'b0;
      end
    end
  end

  logic [2:0] swap_read_bank_index;
  logic [2:0] swap_hold_bank_index;
  logic [2:0] swap_write_bank_index;
  logic       swap_read_other;
  logic       swap_hold_other;
  logic       swap_write_other;

  // slot 2b: read k, 2b+1: read p, 2b+2 and 2b+3: hold, 2b+3: write p, 2b+4: write k
  assign swap_read_bank_index  = swap_slot_q[3:1];
  assign swap_hold_bank_index  = 3'((swap_slot_q - 5'd2) >> 1);
  assign swap_write_bank_index = 3'((swap_slot_q - 5'd3) >> 1);
  assign swap_read_other  = (swap_slot_q < 5'd16) && (swap_read_bank_index != leaf_bank)
                         && ({1'b0, swap_read_bank_index} < blocks);
  assign swap_hold_other  = (swap_slot_q >= 5'd2) && (swap_slot_q < 5'd18) && (swap_hold_bank_index != leaf_bank)
                         && ({1'b0, swap_hold_bank_index} < blocks);
  assign swap_write_other = (swap_slot_q >= 5'd3) && (swap_slot_q < 5'd19) && (swap_write_bank_index != leaf_bank)
                         && ({1'b0, swap_write_bank_index} < blocks);

  // ==========================================================================
  // Request outputs
  // ==========================================================================

  logic        c_read_next;
  logic [2:0]  c_bank_next;
  logic [7:0]  c_address_next;
  logic        c_search_next;
  logic        c_scale_next;
  logic        c_last_next;
  logic [2:0]  c_lane_next;
  logic        write_next;
  logic [2:0]  write_bank_next;
  logic [7:0]  write_address_next;
  logic        write_load_next;
  logic [1:0]  write_source_next;
  logic        write_merge_next;
  logic [3:0]  write_index_next;
  logic        snoop_next;
  logic        snoop_last_next;
  logic [7:0]  snoop_address_next;
  logic        hold_load_next;
  logic        swap_read_next;
  logic [7:0]  swap_address_next;
  logic        shift_next;
  logic        push_next;
  logic        step_next;
  logic        select_next;
  logic        last_next;
  logic        a_operand_next;
  logic        load_next;
  logic [2:0]  element_next;
  logic [5:0]  step_column;
  logic        b_read_next;
  logic [2:0]  b_bank_next;
  logic [7:0]  b_address_next;
  logic        rank_next;
  logic        rank_operand_next;
  logic        pivot_load_next;
  logic        clear_next;
  logic        record_next;
  logic [7:0]  row_valid_next;

  always_comb begin
    c_read_next        = 1'b0;
    c_bank_next        = leaf_bank;
    c_address_next     = 8'd0;
    c_search_next      = 1'b0;
    c_scale_next       = 1'b0;
    c_last_next        = 1'b0;
    c_lane_next        = column_q[2:0];
    write_next         = 1'b0;
    write_bank_next    = leaf_bank;
    write_address_next = 8'd0;
    write_load_next    = 1'b0;
    write_source_next  = SOURCE_SPINE;
    write_merge_next   = 1'b0;
    write_index_next   = ~pair_beat_write;
    snoop_next         = 1'b0;
    snoop_last_next    = 1'b0;
    snoop_address_next = snoop_target;
    hold_load_next     = 1'b0;
    swap_read_next     = 1'b0;
    swap_address_next  = {2'b00, column_q};
    shift_next         = 1'b0;
    push_next          = 1'b0;
    step_next          = 1'b0;
    select_next        = !slot_q[0];
    last_next          = 1'b0;
    a_operand_next     = 1'b0;
    load_next          = 1'b0;
    step_column        = pass_column_q + step_index;
    element_next       = step_column[2:0];
    b_read_next        = 1'b0;
    b_bank_next        = slot_q[0] ? feed_y : feed_x;
    b_address_next     = {2'b00, pass_u_row_q + step_index};
    rank_next          = 1'b0;
    rank_operand_next  = 1'b0;
    pivot_load_next    = 1'b0;
    clear_next         = 1'b0;
    record_next        = 1'b0;

    // ------------------------------------------------------------------------
    // Load: each beat is written two cycles after it is taken
    // ------------------------------------------------------------------------
    if (load_took_q) begin
      write_next         = 1'b1;
      write_bank_next    = write_block_q;
      write_address_next = write_row_q;
      write_load_next    = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Store: reads against credits
    // ------------------------------------------------------------------------
    if (store_issue) begin
      c_read_next    = 1'b1;
      c_bank_next    = store_block_q;
      c_address_next = store_row_q;
    end

    // ------------------------------------------------------------------------
    // Stream passes
    // ------------------------------------------------------------------------
    if (step_issue) begin
      step_next = 1'b1;
      if (feed_pass) begin
        last_next      = (step_index == pass_depth_q - 6'd1);
        a_operand_next = 1'b1;
        load_next      = !slot_q[0] && ((step_index == 6'd0) || (step_column[2:0] == 3'd0));
        b_read_next    = slot_q[0] || !pass_single_q;
      end else begin
        last_next = 1'b1;
      end
    end

    if (stream_active && !stream_mode_q) begin
      if (frame_shift) begin
        shift_next = 1'b1;
        if (in_index < pass_count_q) begin
          c_bank_next    = frame_beat_shift[0] ? in_y : in_x;
          c_address_next = in_base + {5'd0, frame_beat_shift[3:1]};
          c_read_next    = ({1'b0, in_base} + {6'd0, frame_beat_shift[3:1]} < pass_row_end_q)
                        && (frame_beat_shift[0] || !pass_single_q);
        end
      end
      if (frame_write && (period_q >= 8'd2)) begin
        write_bank_next    = frame_beat_write[0] ? out_y : out_x;
        write_address_next = out_base + {5'd0, frame_beat_write[3:1]};
        write_next         = ({1'b0, out_base} + {6'd0, frame_beat_write[3:1]} < pass_row_end_q)
                          && (frame_beat_write[0] || !pass_single_q);
        write_load_next    = write_next;
      end
    end

    // ------------------------------------------------------------------------
    // Leaf periods
    // ------------------------------------------------------------------------
    if (leaf_active && (leaf_state_q == LEAF_PERIOD)) begin

      // Scale reads of the pair's rows, one a cycle
      if (!dummy && !zero_q && (pair_slot_q < 7'd16) && (scale_row < rows)) begin
        c_read_next    = 1'b1;
        c_address_next = scale_row[7:0];
        c_scale_next   = 1'b1;
      end

      // Rank-one ops reach every PE, masked where there is nothing to do
      if ((pair_slot_q >= PAIR_RANK_FIRST) && (pair_slot_q < PAIR_RANK_FIRST + 7'd16)) begin
        rank_next         = 1'b1;
        rank_operand_next = !dummy && !zero_q && (rank_row < rows) && (rank_row[7:0] != pivot_q);
      end

      // Pivot row to row k, once its old row k has been read for the scale
      if (!dummy && (pair_q == 4'd0) && (pair_slot_q == PAIR_REREAD)) begin
        c_read_next    = 1'b1;
        c_address_next = pivot_q;
      end
      if (!dummy && (pair_q == 4'd0) && (pair_slot_q == PAIR_PIVOT_WRITE)) begin
        write_next         = 1'b1;
        write_address_next = {2'b00, column_q};
        write_load_next    = 1'b1;
        write_source_next  = SOURCE_C_BUS;
      end

      if (pair_shift) begin
        shift_next     = 1'b1;
        c_read_next    = in_exists && (shift_row < rows);
        c_address_next = shift_row[7:0];
      end

      if (pair_write) begin
        write_next         = write_row_valid;
        write_address_next = write_target;
        write_load_next    = write_row_valid;
        write_merge_next   = !zero_q;
      end

      // The next column searches the rows as they are written
      if (pair_snoop && next_continues && !dummy) begin
        snoop_next = snoop_row_valid && (snoop_target > {2'b00, column_q});
      end
      if ((pair_slot_q == PAIR_SNOOP_LAST) && next_continues && !dummy && ({1'b0, pair_q} + 5'd1 == column_pairs)) begin
        snoop_last_next = 1'b1;
      end

      if (!dummy && (pair_q == 4'd0) && (pair_slot_q == 7'd0) && next_continues) begin
        clear_next = 1'b1;
      end
    end

    // Search by reading the bank at the start of a column
    if (leaf_active && (leaf_state_q == LEAF_SEARCH)) begin
      c_read_next    = 1'b1;
      c_address_next = search_row_q[7:0];
      c_search_next  = 1'b1;
      c_last_next    = (search_row_q + 9'd1 == rows);
      clear_next     = (search_row_q == {3'b000, column_q});
    end

    // Pivot found: record it, read the pivot row for the B lanes
    if (leaf_active && (leaf_state_q == LEAF_WAIT) && search_done) begin
      record_next    = 1'b1;
      c_read_next    = 1'b1;
      c_address_next = best_address;
    end
    if (leaf_active && (leaf_state_q == LEAF_TURN) && (turn_q == TURN_PIVOT_LOAD)) begin
      pivot_load_next = 1'b1;
    end

    // Masked last ops until the first pivot row arrives
    if (leaf_start) begin
      pivot_load_next = 1'b1;
    end

    // Background swaps
    if (swap_active_q) begin
      if (swap_read_other) begin
        swap_read_next    = 1'b1;
        swap_address_next = swap_slot_q[0] ? pivot_q : {2'b00, column_q};
      end
      if (swap_hold_other) begin
        hold_load_next = 1'b1;
      end
      if (swap_write_other) begin
        write_next         = 1'b1;
        write_bank_next    = swap_write_bank_index;
        write_address_next = swap_slot_q[0] ? pivot_q : {2'b00, column_q};
        write_load_next    = 1'b1;
        write_source_next  = SOURCE_HOLD;
      end
    end
  end

  // Rows of the lanes for a word load: pass row r sits on PE row 7-r
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      row_valid_next[p] = ({1'b0, feed_base} + 9'(7 - p) < pass_row_end_q);
    end
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  logic       c_search_q;
  logic       c_scale_q;
  logic       c_last_q;
  logic [2:0] c_lane_q;
  logic [7:0] c_address_q;
  logic [1:0] c_search_d;
  logic [1:0] c_scale_d;
  logic [1:0] c_last_d;
  logic [2:0] c_lane_d [2];
  logic [7:0] c_address_d [2];
  logic       snoop_q;
  logic       snoop_last_q;
  logic [7:0] snoop_address_q;
  logic [2:0] snoop_lane_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      c_read_valid    <= 1'b0;
      write_valid     <= 1'b0;
      write_load      <= 1'b0;
      hold_load       <= 1'b0;
      swap_read_valid <= 1'b0;
      step_valid      <= 1'b0;
      rank_valid      <= 1'b0;
      pivot_load      <= 1'b0;
      search_clear    <= 1'b0;
      record_valid    <= 1'b0;
      c_search_q      <= 1'b0;
      c_scale_q       <= 1'b0;
      c_last_q        <= 1'b0;
      c_search_d      <= 2'b00;
      c_scale_d       <= 2'b00;
      c_last_d        <= 2'b00;
      snoop_q         <= 1'b0;
      snoop_last_q    <= 1'b0;
      store_read      <= 1'b0;
      array_enable    <= 1'b0;
      hold_mode       <= 1'b0;
    end else begin
      c_read_valid    <= c_read_next;
      write_valid     <= write_next;
      write_load      <= write_load_next;
      hold_load       <= hold_load_next;
      swap_read_valid <= swap_read_next;
      step_valid      <= step_next;
      rank_valid      <= rank_next;
      pivot_load      <= pivot_load_next;
      search_clear    <= clear_next;
      record_valid    <= record_next;
      c_search_q      <= c_read_next && c_search_next;
      c_scale_q       <= c_read_next && c_scale_next;
      c_last_q        <= c_read_next && c_last_next;
      c_search_d      <= {c_search_d[0], c_search_q};
      c_scale_d       <= {c_scale_d[0], c_scale_q};
      c_last_d        <= {c_last_d[0], c_last_q};
      snoop_q         <= snoop_next;
      snoop_last_q    <= snoop_last_next;
      store_read      <= store_issue;
      array_enable    <= busy_q && ((opcode == OPCODE_FACTOR) || (opcode == OPCODE_SCHUR));
      hold_mode       <= leaf_active;
    end
  end

  always_ff @(posedge clk) begin
    c_read_bank       <= c_bank_next;
    c_read_address    <= c_address_next;
    write_bank        <= write_bank_next;
    write_address     <= write_address_next;
    write_source      <= write_source_next;
    write_merge       <= write_merge_next;
    write_merge_lane  <= column_q[2:0];
    write_merge_index <= write_index_next;
    swap_read_bank    <= swap_read_bank_index;
    swap_read_address <= swap_address_next;
    step_select       <= select_next;
    step_last         <= last_next;
    step_a_operand    <= a_operand_next;
    step_load         <= load_next;
    step_element      <= element_next;
    step_b_operand    <= b_read_next;
    step_b_read       <= b_read_next;
    step_b_bank       <= b_bank_next;
    step_b_address    <= b_address_next;
    rank_lane         <= rank_element[3:1];
    rank_select       <= rank_element[0];
    rank_operand      <= rank_operand_next;
    rank_index        <= rank_element;
    pivot_lane        <= column_q[2:0];
    pivot_nonzero     <= !zero_q && !leaf_start;
    record_column     <= column_q;
    c_lane_q          <= c_lane_next;
    c_address_q       <= c_address_next;
    c_lane_d[0]       <= c_lane_q;
    c_lane_d[1]       <= c_lane_d[0];
    c_address_d[0]    <= c_address_q;
    c_address_d[1]    <= c_address_d[0];
    snoop_address_q   <= snoop_address_next;
    snoop_lane_q      <= column_q[2:0] + 3'd1;
  end

  // Lane fields of a word load stay until the next load
  always_ff @(posedge clk) begin
    if (step_issue && load_next) begin
      load_bank      <= step_column[5:3];
      load_row       <= feed_base;
      load_row_valid <= row_valid_next;
    end
  end

  // --------------------------------------------------------------------------
  // Pivot search controls, aligned with their data
  // --------------------------------------------------------------------------

  // Read data is on the C bus two cycles after the request, write data is
  // in the write register one cycle after it.
  assign search_valid   = c_search_d[1] || snoop_q;
  assign search_scale   = c_scale_d[1];
  assign search_last    = c_last_d[1] || snoop_last_q;
  assign search_source  = snoop_q || snoop_last_q;
  assign search_lane    = (snoop_q || snoop_last_q) ? snoop_lane_q : c_lane_d[1];
  assign search_address = snoop_q ? snoop_address_q : c_address_d[1];

  // --------------------------------------------------------------------------
  // Drain chain and streams
  // --------------------------------------------------------------------------

  logic shift_q;
  logic push_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      shift_q <= 1'b0;
      push_q  <= 1'b0;
    end else begin
      shift_q <= shift_next;
      push_q  <= push_next;
    end
  end

  assign shift_request    = stream_mode_q && stream_active ? stream_shift : shift_q;
  assign shift_from_spine = stream_mode_q && stream_active;
  assign shift_push       = stream_mode_q && stream_active ? need_push : push_q;

  // The stream counts the beats that it accepts against load_beats, which
  // is registered because it crosses the array to the south band. It reads
  // 0 in the first cycle of a command, which only delays the first beat.
  assign load_enable = load_active || (stream_active && stream_mode_q);

  always_ff @(posedge clk) begin
    if (rst || !load_enable) begin
      load_beats <= 12'd0;
    end else begin
      load_beats <= stream_beats;
    end
  end
  assign load_take   = load_valid && ((load_active && (take_count_q != beat_total))
                                   || (stream_active && stream_mode_q && stream_shift && need_c));

  // Store credits: five at the start of every command
  always_ff @(posedge clk) begin
    if (rst || start) begin
      credits_q <= STORE_CREDITS;
    end else begin
      credits_q <= credits_q + {2'd0, store_credit}
                 - {2'd0, store_issue || (stream_active && stream_mode_q && stream_shift && need_push)};
    end
  end

  // --------------------------------------------------------------------------
  // Engine completion
  // --------------------------------------------------------------------------

  always_comb begin
    engine_done = 1'b0;
    case (engine_q)
      ENGINE_LOAD:   engine_done = (take_count_q == beat_total) && (load_wait_q == 3'd4);
      ENGINE_STORE:  engine_done = (store_count_q == beat_total) && (credits_q == STORE_CREDITS) && !store_read;
      ENGINE_STREAM: engine_done = stream_end;
      ENGINE_LEAF:   engine_done = column_end && last_column;
      default:       engine_done = 1'b0;
    endcase
  end

endmodule
