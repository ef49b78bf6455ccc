// ============================================================================
// lu_turnaround_tb.sv
// Pivot turnaround of every leaf column
// ============================================================================

// Turnaround of column k is counted in clk edges between two events:
// * last row in. A row enters the pivot search at the edge that loads it
//   into the candidate register of lu_pivot (value_q, address_q), that is
//   the edge after which u_pivot.search_q is 1. The last such edge before
//   u_pivot.done_q rises closes the search of column k, and column k is
//   u_sequencer.column_q while done_q is 1. Exactly R - k rows must have
//   entered since the previous search ended.
// * first scaled element in. A scaled element enters the array at the edge
//   that loads a valid A tag (bit 0 of a PE row's tag) into a west-edge
//   lane register of lu_feed_a, which drive a_in_tag of u_tile_0_0 to
//   u_tile_3_0. The first such edge after u_recip.recip_valid_q has marked
//   the reciprocal of column k ends the count.

`timescale 1ps / 1ps

module lu_turnaround_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam time CLK_HALF    = 625;
  localparam time RING_HALF   = 5000;
  localparam time RING_PHASE  = 300;
  localparam time PORT_DELAY  = 1000;

  localparam int  ROWS        = 256;
  localparam int  WIDTH       = 64;
  localparam int  BEATS       = ROWS * WIDTH / 8;
  localparam int  REPLY_LIMIT = 64;
  localparam int  RUN_LIMIT   = 2000000;

  localparam logic [4:0] NODE   = 5'd6;
  localparam logic [4:0] SOURCE = 5'd17;

  localparam logic [1:0] KIND_WRITE    = 2'd0;
  localparam logic [1:0] KIND_READ     = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [7:0] COMMAND       = 8'h10;
  localparam logic [7:0] STATUS        = 8'h11;
  localparam logic [7:0] PIVOT         = 8'h40;

  // Opcode, rows/8-1 and width code 3 for 64 columns
  localparam logic [19:0] COMMAND_LOAD   = 20'({2'd3, 5'(ROWS / 8 - 1), 2'd0});
  localparam logic [19:0] COMMAND_FACTOR = 20'({2'd3, 5'(ROWS / 8 - 1), 2'd1});

  // --------------------------------------------------------------------------
  // Clocks and ports
  // --------------------------------------------------------------------------

  `include "lu_engine_ports.svh"

  initial begin
    clk           = 1'b0;
    ring_clk      = 1'b0;
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  end

  assign st_ready     = 1'b1;
  assign ring_node_id = NODE;
  assign scan_en      = 1'b0;
  assign test_mode    = 1'b0;
  assign scan_in      = 11'd0;

  always #(CLK_HALF) clk = !clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_HALF) ring_clk = !ring_clk;
  end

  // --------------------------------------------------------------------------
  // Panel load stream
  // --------------------------------------------------------------------------

  logic [255:0] panel [BEATS];
  logic [7:0]   expected_pivot [WIDTH];
  logic         loading = 1'b0;
  int           beat = 0;

  assign ld_valid = loading && (beat < BEATS);
  assign ld_data  = panel[beat < BEATS ? beat : 0];

  always @(posedge clk) begin
    if (ld_valid && ld_ready) begin
      beat <= beat + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Turnaround measurement
  // --------------------------------------------------------------------------

  int   cycle = 0;
  int   last_row_cycle = -1;
  int   column = -1;
  logic armed = 1'b0;
  logic recip_seen = 1'b0;
  logic done_seen = 1'b0;
  int   turnaround [WIDTH];
  int   measured = 0;
  int   faults = 0;

  logic a_valid;
  logic detail = 1'b0;
  int   rows_in = 0;
  int   search_rows = 0;
  int   done_cycle = 0;
  int   recip_cycle = 0;

  always_comb begin
    a_valid = dut.u_tile_0_0.a_in_tag[0] | dut.u_tile_0_0.a_in_tag[3]
            | dut.u_tile_1_0.a_in_tag[0] | dut.u_tile_1_0.a_in_tag[3]
            | dut.u_tile_2_0.a_in_tag[0] | dut.u_tile_2_0.a_in_tag[3]
            | dut.u_tile_3_0.a_in_tag[0] | dut.u_tile_3_0.a_in_tag[3];
  end

  initial begin
    for (int k = 0; k < WIDTH; k++) begin
      turnaround[k] = -1;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Registers are read mid-cycle, so cycle is the edge that loaded them
  always @(negedge clk) begin
    if (dut.u_pivot.search_q) begin
      last_row_cycle = cycle;
      rows_in++;
    end

    if (dut.u_pivot.done_q && !done_seen) begin
      if (armed) begin
        $display("FAULT column %0d search ended before a scaled element entered the array", column);
        faults++;
      end
      column      = int'(dut.u_sequencer.column_q);
      search_rows = rows_in;
      rows_in     = 0;
      done_cycle  = cycle;
      armed      = !dut.u_pivot.best_zero;
      recip_seen = 1'b0;
      if (dut.u_pivot.best_zero) begin
        $display("NOTE column %0d has a zero pivot and no scaled elements", column);
      end
      if (search_rows != ROWS - column) begin
        $display("FAULT column %0d searched %0d rows, expected %0d", column, search_rows, ROWS - column);
        faults++;
      end
    end
    done_seen = dut.u_pivot.done_q;

    if (armed && dut.u_recip.recip_valid_q && !recip_seen) begin
      recip_seen  = 1'b1;
      recip_cycle = cycle;
    end

    if (armed && a_valid) begin
      if (!recip_seen) begin
        $display("FAULT column %0d valid A tag at cycle %0d ahead of its reciprocal", column, cycle);
        faults++;
      end else if (turnaround[column] >= 0) begin
        $display("FAULT column %0d measured twice", column);
        faults++;
      end else begin
        turnaround[column] = cycle - last_row_cycle;
        measured++;
        $display("TURNAROUND column %0d cycles %0d", column, turnaround[column]);
        if (detail) begin
          $display("DETAIL column %0d rows %0d last row %0d done %0d reciprocal %0d first element %0d",
                   column, search_rows, last_row_cycle, done_cycle, recip_cycle, cycle);
        end
      end
      armed = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Ring access
  // --------------------------------------------------------------------------

  task automatic ring_access(input logic [1:0] kind, input logic [7:0] address, input logic [19:0] data,
                             output logic [39:0] reply);
    logic replied;
    @(posedge ring_clk);
    #(PORT_DELAY);
    ring_in_valid = 1'b1;
    ring_in_data  = {NODE, SOURCE, kind, address, data};
    @(posedge ring_clk);
    #(PORT_DELAY);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    replied = 1'b0;
    reply   = '0;
    for (int wait_cycle = 0; (wait_cycle < REPLY_LIMIT) && !replied; wait_cycle++) begin
      @(negedge ring_clk);
      if (ring_out_valid && (ring_out_data[39:35] == SOURCE)) begin
        replied = 1'b1;
        reply   = ring_out_data;
      end
    end
    if (!replied) begin
      $display("TURNAROUND FAIL no ring response to address %h", address);
      $finish;
    end
    if (reply[29:28] != KIND_RESPONSE) begin
      $display("TURNAROUND FAIL ring access to %h answered %h", address, reply);
      $finish;
    end
  endtask

  task automatic wait_idle(input string name);
    int count;
    count = 0;
    @(negedge clk);
    while (busy && (count < RUN_LIMIT)) begin
      @(negedge clk);
      count++;
    end
    if (busy) begin
      $display("TURNAROUND FAIL %s still busy after %0d cycles", name, RUN_LIMIT);
      $finish;
    end
    $display("%s took %0d cycles", name, count);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  string       panel_file;
  string       pivot_file;
  int          limit;
  int          maximum;
  int          missing;
  int          wrong_pivots;
  logic [39:0] reply;

  initial begin
    if (!$value$plusargs("panel=%s", panel_file) || !$value$plusargs("pivots=%s", pivot_file)) begin
      $display("TURNAROUND FAIL +panel= and +pivots= are required");
      $finish;
    end
    detail = $test$plusargs("detail");
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = 24;
    end
    for (int index = 0; index < BEATS; index++) begin
      panel[index] = 'x;
    end
    $readmemh(panel_file, panel);
    $readmemh(pivot_file, expected_pivot);
    if ($isunknown(panel[BEATS - 1]) || $isunknown(expected_pivot[WIDTH - 1])) begin
      $display("TURNAROUND FAIL %s or %s is short", panel_file, pivot_file);
      $finish;
    end

    // Both resets, longer than their minimum
    repeat (8) @(posedge ring_clk);
    #(PORT_DELAY);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    ring_access(KIND_WRITE, COMMAND, COMMAND_LOAD, reply);
    loading = 1'b1;
    wait_idle("load");
    loading = 1'b0;
    if (beat != BEATS) begin
      $display("TURNAROUND FAIL load took %0d of %0d beats", beat, BEATS);
      $finish;
    end

    ring_access(KIND_WRITE, COMMAND, COMMAND_FACTOR, reply);
    wait_idle("factor");

    ring_access(KIND_READ, STATUS, 20'd0, reply);
    $display("STATUS %h", reply[19:0]);

    // Pivots read over the ring confirm that the measured columns are the model's
    wrong_pivots = 0;
    for (int k = 0; k < WIDTH; k++) begin
      ring_access(KIND_READ, PIVOT + 8'(k), 20'd0, reply);
      if (reply[7:0] != expected_pivot[k]) begin
        if (wrong_pivots < 8) begin
          $display("PIVOT column %0d row %0d, model row %0d", k, reply[7:0], expected_pivot[k]);
        end
        wrong_pivots++;
      end
    end

    maximum = 0;
    missing = 0;
    for (int k = 0; k < WIDTH; k++) begin
      if (turnaround[k] < 0) begin
        $display("MISSING column %0d", k);
        missing++;
      end else if (turnaround[k] > maximum) begin
        maximum = turnaround[k];
      end
    end

    $display("FIGURE pivot_turnaround_max %0d", maximum);
    if ((missing != 0) || (faults != 0) || (wrong_pivots != 0) || (maximum > limit)) begin
      $display("TURNAROUND FAIL max %0d limit %0d, %0d columns missing, %0d faults, %0d pivots differ from the model",
               maximum, limit, missing, faults, wrong_pivots);
    end else begin
      $display("TURNAROUND PASS max %0d limit %0d over %0d columns", maximum, limit, measured);
    end
    $finish;
  end

endmodule
