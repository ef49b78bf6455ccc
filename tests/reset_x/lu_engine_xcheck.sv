// ============================================================================
// lu_engine_xcheck.sv
// Four-state reset run of the engine top
// ============================================================================

`timescale 1ps / 1ps

module lu_engine_xcheck;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam time CLK_HALF      = 625;
  localparam time RING_HALF     = 5000;
  localparam time RING_PHASE    = 300;
  localparam time RESET_START   = 23000;
  localparam time PORT_DELAY    = 1000;
  localparam int  RESET_CYCLES  = 4;

  localparam int  IDLE_CYCLES   = 400;
  localparam int  AFTER_CYCLES  = 200;
  localparam int  REPLY_LIMIT   = 24;
  localparam int  REPORT_LIMIT  = 10;

  localparam logic [4:0] NODE   = 5'd6;
  localparam logic [4:0] SOURCE = 5'd17;

  localparam logic [1:0] KIND_READ     = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [7:0] STATUS        = 8'h11;

  // --------------------------------------------------------------------------
  // Clocks and ports
  // --------------------------------------------------------------------------

  `include "lu_engine_ports.svh"

  // Data inputs start unknown, and the resets high until the sequence pulls them
  initial begin
    clk           = 1'b0;
    ring_clk      = 1'b0;
    rst_n         = 1'b1;
    ring_rst_n    = 1'b1;
    ld_valid      = 1'b0;
    ld_data       = 'x;
    st_ready      = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data  = 'x;
  end

  assign ring_node_id = NODE;
  assign scan_en      = 1'b0;
  assign test_mode    = 1'b0;
  assign scan_in      = 11'd0;

  // ring_clk edges sit between clk edges, so no crossing samples on a tie
  always #(CLK_HALF) clk = !clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_HALF) ring_clk = !ring_clk;
  end

  // --------------------------------------------------------------------------
  // Unknown control outputs
  // --------------------------------------------------------------------------

  // Outputs are sampled mid-cycle, away from the edges that change them.
  // Sampling starts one ring_clk cycle into the reset, when every control
  // output must already have been cleared.
  logic  checking = 1'b0;
  logic  released = 1'b0;
  int    core_cycle = 0;
  int    ring_cycle = 0;
  int    failures = 0;
  int    unknown_count [6];
  string first_failure = "";

  localparam int LD_READY       = 0;
  localparam int ST_VALID       = 1;
  localparam int BUSY           = 2;
  localparam int ST_DATA        = 3;
  localparam int RING_OUT_VALID = 4;
  localparam int RING_OUT_DATA  = 5;

  function automatic string output_name(input int index);
    case (index)
      LD_READY:       return "ld_ready";
      ST_VALID:       return "st_valid";
      BUSY:           return "busy";
      ST_DATA:        return "st_data";
      RING_OUT_VALID: return "ring_out_valid";
      default:        return "ring_out_data";
    endcase
  endfunction

  initial begin
    for (int index = 0; index < 6; index++) begin
      unknown_count[index] = 0;
    end
  end

  task automatic report(input int index, input string value, input string domain, input int cycle);
    string message;
    string phase;
    phase = "in reset";
    if (released) begin
      phase = "after release";
    end
    message = $sformatf("%s=%s at %s sample %0d %s (%0t ps)", output_name(index), value, domain, cycle, phase, $time);
    if (failures < REPORT_LIMIT) begin
      $display("UNKNOWN %s", message);
    end
    if (failures == 0) begin
      first_failure = message;
    end
    unknown_count[index]++;
    failures++;
  endtask

  always @(negedge clk) begin
    if (checking) begin
      core_cycle++;
      if ($isunknown(ld_ready)) report(LD_READY, $sformatf("%b", ld_ready), "clk", core_cycle);
      if ($isunknown(st_valid)) report(ST_VALID, $sformatf("%b", st_valid), "clk", core_cycle);
      if ($isunknown(busy)) report(BUSY, $sformatf("%b", busy), "clk", core_cycle);
      if ((st_valid === 1'b1) && $isunknown(st_data)) report(ST_DATA, "unknown with st_valid", "clk", core_cycle);
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_cycle++;
      if ($isunknown(ring_out_valid)) report(RING_OUT_VALID, $sformatf("%b", ring_out_valid), "ring_clk", ring_cycle);
      if ((ring_out_valid === 1'b1) && $isunknown(ring_out_data)) report(RING_OUT_DATA, $sformatf("%h with ring_out_valid", ring_out_data), "ring_clk", ring_cycle);
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic [39:0] reply;
  logic        replied;
  string       verdict;

  initial begin
    verdict = "";

    // Both resets from an unknown state, released from a ring_clk register
    #(RESET_START);
    @(posedge ring_clk);
    #(PORT_DELAY);
    $display("before reset ld_ready=%b st_valid=%b busy=%b ring_out_valid=%b", ld_ready, st_valid, busy, ring_out_valid);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    @(posedge ring_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - 1) @(posedge ring_clk);
    #(PORT_DELAY);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    released   = 1'b1;
    $display("resets released at %0t ps after %0d ring_clk cycles", $time, RESET_CYCLES);

    // Idle inputs
    repeat (IDLE_CYCLES) @(posedge clk);

    // STATUS read, presented just after a ring_clk edge
    @(posedge ring_clk);
    #(PORT_DELAY);
    ring_in_valid = 1'b1;
    ring_in_data  = {NODE, SOURCE, KIND_READ, STATUS, 20'd0};
    @(posedge ring_clk);
    #(PORT_DELAY);
    ring_in_valid = 1'b0;
    ring_in_data  = 'x;

    replied = 1'b0;
    for (int cycle = 0; (cycle < REPLY_LIMIT) && !replied; cycle++) begin
      @(negedge ring_clk);
      if ((ring_out_valid === 1'b1) && (ring_out_data[39:35] === SOURCE)) begin
        replied = 1'b1;
        reply   = ring_out_data;
      end
    end

    if (!replied) begin
      verdict = $sformatf("no response to the STATUS read within %0d ring_clk cycles", REPLY_LIMIT);
    end else if ((reply[34:30] !== NODE) || (reply[29:28] !== KIND_RESPONSE) || (reply[27:20] !== STATUS)) begin
      verdict = $sformatf("STATUS read answered with flit %h", reply);
    end else if (reply[19:0] !== 20'd0) begin
      verdict = $sformatf("STATUS reads %h after reset, expected 00000", reply[19:0]);
    end else begin
      $display("STATUS read answered %h", reply);
    end

    repeat (AFTER_CYCLES) @(posedge clk);
    @(negedge clk);

    if (failures != 0) begin
      string names;
      names = "";
      for (int index = 0; index < 6; index++) begin
        if (unknown_count[index] != 0) begin
          names = {names, $sformatf(" %s:%0d", output_name(index), unknown_count[index])};
        end
      end
      if (verdict != "") begin
        names = {names, " ), ", verdict, ","};
      end else begin
        names = {names, " ),"};
      end
      $display("XCHECK FAIL %0d unknown samples (%s first %s", failures, names, first_failure);
    end else if (verdict != "") begin
      $display("XCHECK FAIL %s", verdict);
    end else begin
      $display("XCHECK PASS %0d clk and %0d ring_clk cycles checked", core_cycle, ring_cycle);
    end
    $finish;
  end

endmodule
