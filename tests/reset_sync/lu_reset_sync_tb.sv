// ============================================================================
// lu_reset_sync_tb.sv
// First flit after a ring reset with missed edges
// ============================================================================

`timescale 1ns/1ps

module lu_reset_sync_tb;

  localparam logic [4:0] NODE        = 5'd9;
  localparam real        RING_PERIOD = 10.0;
  localparam real        RESET_NS    = 40.0;

  `include "lu_engine_ports.svh"

  assign ring_node_id = NODE;
  assign scan_en      = 1'b0;
  assign test_mode    = 1'b0;
  assign scan_in      = 11'b0;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real ring_phase_ns;

  initial begin
    clk = 1'b0;
    forever #0.625 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    ring_phase_ns = $urandom_range(0, 9990) / 1000.0;
    #(ring_phase_ns);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    #200000.0;
    $display("RESET_SYNC FAIL watchdog");
    $finish;
  end

  // ==========================================================================
  // Trials
  // ==========================================================================
  // Each trial resets the ring for the minimum length, released at a random
  // point of the ring_clk period, and presents one flit for the given edge
  // after the release. The flit must be answered or forwarded exactly once.
  logic [39:0] seen [$];

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1)
      seen.push_back(ring_out_data);
  end

  function automatic logic [4:0] other_node();
    logic [4:0] id;
    id = 5'($urandom);
    while (id == NODE)
      id = 5'($urandom);
    return id;
  endfunction

  initial begin
    int          edge_number;
    int          trials;
    int          lost;
    int          kind;
    bit          next_cycle;
    real         release_ns;
    logic [4:0]  source;
    logic [39:0] flit;
    logic [39:0] expected;
    string       name;

    if (!$value$plusargs("edge=%d", edge_number))
      edge_number = 4;
    if (!$value$plusargs("trials=%d", trials))
      trials = 40;
    lost = 0;

    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    ld_valid      = 1'b0;
    ld_data       = '0;
    st_ready      = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    #100.0;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (10) @(posedge ring_clk);

    for (int trial = 0; trial < trials; trial++) begin
      repeat ($urandom_range(2, 12)) @(posedge ring_clk);

      // reset released at a random point after a ring_clk edge
      release_ns = 0.03 + $urandom_range(0, 9870) / 1000.0;
      #(release_ns);
      ring_rst_n = 1'b0;
      #(RESET_NS);
      ring_rst_n = 1'b1;
      seen.delete();

      // present the flit for the chosen edge after the release
      kind   = trial % 4;
      source = other_node();
      case (kind)
        0: begin
          name     = "NODE_ID read";
          flit     = {NODE, source, 2'd1, 8'h00, 20'h0};
          expected = {source, NODE, 2'd2, 8'h00, 15'h0, NODE};
        end
        1: begin
          name     = "RING_STATUS read";
          flit     = {NODE, source, 2'd1, 8'h01, 20'h0};
          expected = {source, NODE, 2'd2, 8'h01, 20'h0};
        end
        2: begin
          name     = "STATUS read";
          flit     = {NODE, source, 2'd1, 8'h11, 20'h0};
          expected = {source, NODE, 2'd2, 8'h11, 20'h0};
        end
        default: begin
          name     = "through flit";
          flit     = {other_node(), source, 2'($urandom), 8'($urandom), 20'($urandom)};
          expected = flit;
        end
      endcase
      repeat (edge_number - 1) @(posedge ring_clk);
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = flit;
      @(negedge ring_clk);
      next_cycle    = (ring_out_valid === 1'b1 && ring_out_data === flit);
      ring_in_valid = 1'b0;
      ring_in_data  = '0;
      repeat (30) @(negedge ring_clk);

      if (seen.size() != 1 || seen[0] !== expected ||
          (kind == 3 && !next_cycle)) begin
        lost++;
        $display("RESET_SYNC trial %0d at %0.1f ns: %s on edge %0d, release %0.2f ns after an edge, got %0d flits%s",
                 trial, $realtime, name, edge_number, release_ns, seen.size(),
                 seen.size() > 0 ? $sformatf(", first %h expected %h", seen[0], expected) : "");
      end
    end

    if (lost == 0)
      $display("RESET_SYNC PASS %0d trials, flit on edge %0d", trials, edge_number);
    else
      $display("RESET_SYNC FAIL %0d of %0d trials lost, flit on edge %0d", lost, trials, edge_number);
    $finish;
  end

endmodule
