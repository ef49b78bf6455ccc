// ============================================================================
// lu_stream.sv
// Load input stage and store skid buffer
// ============================================================================

module lu_stream (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [255:0] ld_data,

  output logic         st_valid,
  input  logic         st_ready,
  output logic [255:0] st_data,

  input  logic         load_enable,
  input  logic [11:0]  load_beats,
  output logic         load_valid,
  output logic [255:0] load_data,
  input  logic         load_take,

  input  logic         store_push,
  input  logic [255:0] store_data,
  output logic         store_credit
);

  // --------------------------------------------------------------------------
  // Load stage
  // --------------------------------------------------------------------------

  // ld_ready comes from a register, so a beat may arrive in the cycle after
  // the engine stopped taking them. The skid register holds that beat, and
  // the stage runs one beat a cycle without a bubble. The beats of a command
  // are counted here, beside the pins, so that ld_valid reaches no logic in
  // the north band.
  logic         ready_q;
  logic         main_valid_q;
  logic [255:0] main_data_q;
  logic         skid_valid_q;
  logic [255:0] skid_data_q;
  logic [11:0]  accept_count_q;
  logic         load_accept;
  logic         main_free;
  logic         skid_valid_next;
  logic         room_next;

  assign ld_ready    = ready_q && !rst;
  assign load_accept = ld_valid && ld_ready;
  assign main_free   = !main_valid_q || load_take;

  assign skid_valid_next = main_free ? (skid_valid_q && load_accept) : (skid_valid_q || load_accept);
  assign room_next       = load_accept ? (accept_count_q + 12'd1 < load_beats) : (accept_count_q < load_beats);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q      <= 1'b0;
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      ready_q      <= load_enable && room_next && !skid_valid_next;
      skid_valid_q <= skid_valid_next;
      if (main_free) begin
        main_valid_q <= skid_valid_q || load_accept;
      end
    end
  end

  // The count restarts whenever no command takes beats
  always_ff @(posedge clk) begin
    if (rst || !load_enable) begin
      accept_count_q <= 12'd0;
    end else if (load_accept) begin
      accept_count_q <= accept_count_q + 12'd1;
    end
  end

  // The main register may load whenever it is free and the skid register
  // whenever a beat may arrive behind a full main register. A register that
  // loads no beat keeps its valid flag clear.
  logic main_clk;
  logic skid_clk;

  lu_clock_gate u_gate_load (
    .clk         (clk),
    .enable      (main_free || rst),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  lu_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      ((ready_q && main_valid_q) || rst),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data_q <= skid_valid_q ? skid_data_q : ld_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data_q <= ld_data;
  end

  assign load_valid = main_valid_q;
  assign load_data  = main_data_q;

  // --------------------------------------------------------------------------
  // Store skid buffer
  // --------------------------------------------------------------------------

  // Five entries: the output register plus a four-entry queue behind it.
  logic         st_valid_q;
  logic [255:0] st_data_q;
  logic [255:0] queue_q [4];
  logic [1:0]   read_pointer_q;
  logic [1:0]   write_pointer_q;
  logic [2:0]   queue_count_q;
  logic         store_credit_q;

  logic         output_free;
  logic         queue_empty;
  logic         queue_pop;
  logic         queue_push;

  assign output_free = !st_valid_q || st_ready;
  assign queue_empty = (queue_count_q == 3'd0);
  assign queue_pop   = output_free && !queue_empty;
  assign queue_push  = store_push && !(output_free && queue_empty);

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      st_valid_q <= 1'b0;
    end else if (output_free) begin
      st_valid_q <= !queue_empty || store_push;
    end
  end

  // The output gate opens on registered state alone, and st_ready only
  // selects between the next beat and the held one, because a port input on
  // a gate enable must arrive ahead of the gate's early clock. The queue
  // holds beats only while st_valid_q is set, so st_valid_q and store_push
  // cover every load.
  logic output_clk;

  lu_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (st_valid_q || store_push || rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (output_free) begin
      st_data_q <= queue_empty ? store_data : queue_q[read_pointer_q];
    end
  end

  // Queue entries, one clock gate each. Every pushed beat is written at the
  // write pointer, also one that goes straight to the output register, and
  // only the pointers and the count follow st_ready. The entry at the write
  // pointer is free whenever a beat arrives, because the five store credits
  // cover the output register and all four entries.
  for (genvar i = 0; i < 4; i++) begin : g_queue
    logic entry_clk;

    lu_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      ((store_push && (write_pointer_q == 2'(i))) || rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [255:0] entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= store_data;
    end

    assign queue_q[i] = entry_q;
  end

  // queue pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer_q  <= 2'd0;
      write_pointer_q <= 2'd0;
      queue_count_q   <= 3'd0;
    end else begin
      if (queue_pop) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
      if (queue_push) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (queue_push && !queue_pop) begin
        queue_count_q <= queue_count_q + 3'd1;
      end else if (queue_pop && !queue_push) begin
        queue_count_q <= queue_count_q - 3'd1;
      end
    end
  end

  // credit return
  always_ff @(posedge clk) begin
    if (rst) begin
      store_credit_q <= 1'b0;
    end else begin
      store_credit_q <= st_valid && st_ready;
    end
  end

  // st_valid falls with the asynchronous assertion of the core reset, ahead of the next edge
  assign st_valid     = st_valid_q && !rst;
  assign st_data      = st_data_q;
  assign store_credit = store_credit_q;

endmodule
