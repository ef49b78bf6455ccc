// =============================================================================
// lu_engine_tb.sv          Self-checking testbench of the engine top
// =============================================================================

`timescale 1ns/1ps

module lu_engine_tb;

  localparam logic [4:0] NODE       = 5'd13;
  localparam real        RING_HALF  = 5.00625;
  localparam int         MAX_BEATS  = 2048;
  localparam int         MAX_ERRORS = 20;

  localparam logic [1:0] KIND_WRITE    = 2'd0;
  localparam logic [1:0] KIND_READ     = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_ERROR    = 2'd3;

  localparam logic [7:0] ADDR_NODE_ID     = 8'h00;
  localparam logic [7:0] ADDR_RING_STATUS = 8'h01;
  localparam logic [7:0] ADDR_COMMAND     = 8'h10;
  localparam logic [7:0] ADDR_STATUS      = 8'h11;
  localparam logic [7:0] ADDR_PIVOT       = 8'h40;

  localparam int OP_LOAD   = 0;
  localparam int OP_FACTOR = 1;
  localparam int OP_STORE  = 2;
  localparam int OP_SCHUR  = 3;

  // ===========================================================================
  // Device under test
  // ===========================================================================
  `include "lu_engine_ports.svh"

  // ===========================================================================
  // Clocks, watchdog and errors
  // ===========================================================================
  // ring_clk runs 0.125% slow of 10 ns, so its phase to clk drifts through
  // every relation during a run.
  real   period_ns;
  real   watchdog_ns;
  string test_name;
  int    error_count;
  bit    clk_stopped;

  // clk_stopped holds clk low, so the core cannot answer the ring
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk && !clk_stopped;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // watchdog_ns is an absolute deadline that each test sets
  initial begin
    watchdog_ns = 20000.0;
    forever begin
      #100.0;
      if ($realtime > watchdog_ns) begin
        $display("BENCH FAIL watchdog: %s still running at %0.1f ns", test_name, $realtime);
        $finish;
      end
    end
  end

  task automatic fail(string text);
    error_count++;
    $display("BENCH FAIL %s at %0.2f ns: %s", test_name, $realtime, text);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL %s stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endtask

  // ===========================================================================
  // Core side: streams and busy
  // ===========================================================================
  // Inputs change on the falling edge and outputs are sampled 20 ps before
  // the rising edge, where the transfer of that edge is decided.
  logic [255:0] ld_beats [$];
  bit           ld_armed;
  bit           ld_noise;
  int           ld_gap_percent;
  int           ld_count;
  int           ld_taken;
  int           ld_hold_base;
  int           ld_hold_span;
  int           ld_hold_left;
  int           last_ld_cycle;
  logic [255:0] st_expect [$];
  bit           st_armed;
  int           st_gap_percent;
  int           st_count;
  int           st_beat;
  int           last_st_cycle;
  bit           busy_allowed;
  int           busy_cycles;
  int           busy_rises;
  int           busy_falls;
  int           fall_cycle;
  int           core_cycle;
  int           core_low_edges;
  bit           core_monitor;
  bit           previous_busy;
  bit           previous_stall;
  logic [255:0] previous_st_data;
  bit           first_ld_after_reset;
  int           ld_stall_beat [$];
  int           ld_stall_cycles [$];
  int           st_stall_beat [$];
  int           st_stall_cycles [$];
  int           st_stall_left;
  real          busy_rise_ns;

  function automatic logic [255:0] random256();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  initial begin : core_side
    bit ld_transfer;
    bit st_transfer;
    bit settling;
    bit ld_offering;
    ld_offering = 1'b0;
    ld_valid    = 1'b0;
    ld_data     = '0;
    st_ready    = 1'b0;
    ld_transfer = 1'b0;
    forever begin
      @(negedge clk);
      core_cycle++;

      // load stream: a beat stays offered until it is taken, and outside a
      // command random data may be offered that nothing must take
      if (ld_transfer || !ld_offering || !ld_armed || ld_beats.size() == 0) begin
        ld_offering = 1'b0;
        if (ld_armed && ld_stall_beat.size() > 0 && ld_taken == ld_stall_beat[0]) begin
          void'(ld_stall_beat.pop_front());
          ld_hold_left = ld_stall_cycles.pop_front();
        end
        if (ld_armed && ld_beats.size() > 0 && ld_hold_left > 0) begin
          ld_hold_left--;
          ld_valid = 1'b0;
        end else if (ld_armed && ld_beats.size() > 0) begin
          ld_offering = ($urandom_range(0, 99) >= ld_gap_percent);
          ld_valid    = ld_offering;
          ld_data     = ld_beats[0];
        end else if (first_ld_after_reset) begin
          ld_valid = 1'b1;
          ld_data  = random256();
        end else if (ld_noise) begin
          ld_valid = 1'($urandom);
          ld_data  = random256();
        end else begin
          ld_valid = 1'b0;
        end
      end

      // store stream, with stalls held from a given beat of the command
      if (st_armed && st_stall_beat.size() > 0 && st_beat == st_stall_beat[0]) begin
        void'(st_stall_beat.pop_front());
        st_stall_left = st_stall_cycles.pop_front();
      end
      if (st_stall_left > 0) begin
        st_stall_left--;
        st_ready = 1'b0;
      end else
        st_ready = ($urandom_range(0, 99) >= st_gap_percent);

      #(period_ns / 2.0 - 0.02);

      if (!rst_n)
        core_low_edges++;
      else
        core_low_edges = 0;
      settling    = (core_low_edges == 1);
      ld_transfer = ld_valid && ld_ready;
      st_transfer = st_valid && st_ready;

      // the first edge after rst_n falls may still see the old state
      if (core_monitor && !settling) begin
        if (core_low_edges >= 2 && (ld_ready !== 1'b0 || st_valid !== 1'b0 || busy !== 1'b0))
          fail($sformatf("in core reset: ld_ready %b st_valid %b busy %b", ld_ready, st_valid, busy));
        if (ld_transfer) begin
          if (!ld_armed || ld_beats.size() == 0)
            fail("load beat taken with no beat due");
          else begin
            void'(ld_beats.pop_front());
            ld_count++;
            ld_taken++;
            last_ld_cycle = core_cycle;
            if (ld_hold_span > 0 && ld_taken % 16 == 15)
              ld_hold_left = ld_hold_base + (ld_taken / 16) % ld_hold_span;
          end
        end
        if (st_valid === 1'b1 && !(st_armed && st_expect.size() > 0))
          fail($sformatf("st_valid with no beat due (%0d beats of this command seen)", st_beat));
        else if (st_transfer) begin
          if (st_data !== st_expect[0])
            fail($sformatf("store beat %0d expected %h seen %h", st_beat, st_expect[0], st_data));
          void'(st_expect.pop_front());
          st_beat++;
          st_count++;
          last_st_cycle = core_cycle;
        end
        if (previous_stall && core_low_edges == 0 && (st_valid !== 1'b1 || st_data !== previous_st_data))
          fail("store beat changed or withdrawn while st_ready was low");
        if (busy === 1'b1 && !busy_allowed)
          fail("busy high with no command");
      end

      if (busy === 1'b1) begin
        busy_cycles++;
        if (!previous_busy) begin
          busy_rises++;
          busy_rise_ns = $realtime;
        end
      end else if (previous_busy) begin
        busy_falls++;
        fall_cycle = core_cycle;
      end
      previous_busy    = (busy === 1'b1);
      previous_stall   = st_valid && !st_ready;
      previous_st_data = st_data;
    end
  end

  // ===========================================================================
  // Scan inputs
  // ===========================================================================
  // scan_en is 0 in every run, so no scan input may reach a register: the
  // functional constraints time no setup from scan_in[9:0]. Every scan input
  // therefore changes at random on each falling edge of its clock, and every
  // result must stay bit-exact.
  initial begin : scan_noise_core
    forever begin
      @(negedge clk);
      if (!scan_en)
        scan_in[9:0] = 10'($urandom);
    end
  end

  initial begin : scan_noise_ring
    forever begin
      @(negedge ring_clk);
      if (!scan_en)
        scan_in[10] = 1'($urandom);
    end
  end

  // ===========================================================================
  // Ring side
  // ===========================================================================
  // The ring cannot refuse a flit, so the driver presents nothing until three
  // edges after ring_rst_n rises. The fourth edge is the first that may carry
  // a flit, because the first synchronizer stage may miss the first edge.
  // Every flit for another node must come back one cycle later.
  logic [39:0] ring_tx [$];
  int          background_percent;
  int          ring_low_edges;
  int          ring_rise_edges;
  int          ring_cycle;
  bit          ring_monitor;
  bit          previous_presented;
  logic [39:0] previous_flit;
  bit          outstanding;
  logic [4:0]  outstanding_source;
  logic [7:0]  outstanding_address;
  bit          response_valid;
  logic [1:0]  response_kind;
  logic [19:0] response_data;
  int          response_cycle;
  int          dropped_requests;
  int          lost_requests;
  int          forwarded;
  logic [40:0] ring_script [$];
  int          script_popped;
  int          script_first_cycle;
  int          poll_left;
  logic [39:0] poll_flit;
  int          response_count;
  int          response_cycles [$];
  logic [39:0] response_flits [$];

  function automatic logic [4:0] other_node();
    logic [4:0] id;
    id = 5'($urandom);
    while (id == NODE)
      id = 5'($urandom);
    return id;
  endfunction

  function automatic logic [39:0] make_flit(logic [4:0] destination, logic [4:0] source, logic [1:0] kind,
                                            logic [7:0] address, logic [19:0] data);
    return {destination, source, kind, address, data};
  endfunction

  initial begin : ring_side
    bit          presented;
    logic [39:0] flit;
    bit          window;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    forever begin
      @(negedge ring_clk);
      ring_cycle++;

      presented = 1'b0;
      flit      = {$urandom, 8'($urandom)};
      // a script entry holds {present, flit} for one cycle; a polling host
      // sends its next request in the cycle its answer is on ring_out
      if (ring_rst_n && ring_rise_edges >= 3) begin
        if (ring_script.size() > 0) begin
          {presented, flit} = ring_script.pop_front();
          if (script_popped == 0)
            script_first_cycle = ring_cycle;
          script_popped++;
        end else if (poll_left > 0 && ring_out_valid === 1'b1 &&
                     !(previous_presented && previous_flit[39:35] != NODE)) begin
          flit      = poll_flit;
          presented = 1'b1;
          poll_left--;
        end else if (ring_tx.size() > 0) begin
          flit      = ring_tx.pop_front();
          presented = 1'b1;
        end else if ($urandom_range(0, 99) < background_percent) begin
          flit      = make_flit(other_node(), 5'($urandom), 2'($urandom), 8'($urandom), 20'($urandom));
          presented = 1'b1;
        end
      end
      ring_in_valid = presented;
      ring_in_data  = flit;

      #(RING_HALF - 0.02);

      if (!ring_rst_n) begin
        ring_low_edges++;
        ring_rise_edges = 0;
      end else begin
        ring_low_edges = 0;
        if (ring_rise_edges < 1000)
          ring_rise_edges++;
      end
      window = ring_low_edges >= 2 || (ring_rst_n && ring_rise_edges <= 3);

      // a ring reset loses the request in hand and every flit in flight
      if (ring_low_edges >= 2) begin
        if (outstanding)
          lost_requests++;
        outstanding = 1'b0;
        ring_tx.delete();
        ring_script.delete();
        poll_left = 0;
      end

      if (ring_monitor) begin
        if (window && ring_out_valid !== 1'b0)
          fail($sformatf("ring_out_valid high in ring reset (edge %0d after rise)", ring_rise_edges));
        else if (previous_presented && previous_flit[39:35] != NODE) begin
          if (ring_out_valid === 1'b1 && ring_out_data === previous_flit)
            forwarded++;
          else if (!(ring_out_valid === 1'b0 && ring_low_edges > 0))
            fail($sformatf("flit %h for node %0d not forwarded: ring_out %b %h", previous_flit,
                           previous_flit[39:35], ring_out_valid, ring_out_data));
        end else if (ring_out_valid === 1'b1) begin
          if (!outstanding)
            fail($sformatf("unexpected flit on ring_out %h", ring_out_data));
          else if (ring_out_data[39:35] != outstanding_source || ring_out_data[34:30] != NODE ||
                   ring_out_data[27:20] != outstanding_address || ring_out_data[29] != 1'b1)
            fail($sformatf("response %h does not answer source %0d address %h", ring_out_data,
                           outstanding_source, outstanding_address));
          else begin
            response_valid = 1'b1;
            response_kind  = ring_out_data[29:28];
            response_data  = ring_out_data[19:0];
            response_cycle = ring_cycle;
            response_count++;
            response_cycles.push_back(ring_cycle);
            response_flits.push_back(ring_out_data);
          end
          outstanding = 1'b0;
        end
      end

      // a request for this node while one is in hand is dropped
      if (presented && flit[39:35] == NODE && flit[29] == 1'b0) begin
        if (outstanding)
          dropped_requests++;
        else begin
          outstanding         = 1'b1;
          outstanding_source  = flit[34:30];
          outstanding_address = flit[27:20];
        end
      end
      previous_presented = presented && ring_rst_n;
      previous_flit      = flit;
    end
  end

  // ===========================================================================
  // Ring requests
  // ===========================================================================
  logic [1:0]  reply_kind;
  logic [19:0] reply_data;
  bit          reply_seen;
  int          reply_cycles;

  task automatic ring_idle();
    int waited;
    waited = 0;
    while (outstanding || ring_tx.size() > 0 || ring_script.size() > 0 || poll_left > 0 || !ring_rst_n ||
           ring_rise_edges < 4) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 200) begin
        fail("ring side never became idle");
        $finish;
      end
    end
  endtask

  // Sends one request and waits for its answer; a request lost to a ring
  // reset, or unanswered after 64 ring cycles, returns reply_seen = 0.
  task automatic ring_send(logic [1:0] kind, logic [7:0] address, logic [19:0] data);
    int start;
    int lost;
    ring_idle();
    response_valid = 1'b0;
    lost = lost_requests;
    ring_tx.push_back(make_flit(NODE, other_node(), kind, address, data));
    wait (ring_tx.size() == 0);
    start = ring_cycle;
    while (!response_valid && lost_requests == lost && ring_cycle - start < 64)
      @(negedge ring_clk);
    reply_seen   = response_valid;
    reply_kind   = response_kind;
    reply_data   = response_data;
    reply_cycles = response_cycle - start;
  endtask

  task automatic expect_reply(string what, logic [1:0] kind, logic [19:0] data);
    if (!reply_seen)
      fail($sformatf("%s: no response", what));
    else if (reply_kind != kind || reply_data != data)
      fail($sformatf("%s: expected kind %0d data %h, seen kind %0d data %h", what, kind, data,
                     reply_kind, reply_data));
  endtask

  task automatic read_register(logic [7:0] address, output logic [19:0] value);
    ring_send(KIND_READ, address, 20'h0);
    if (!reply_seen || reply_kind != KIND_RESPONSE)
      fail($sformatf("read of %h: kind %0d data %h seen %0d", address, reply_kind, reply_data, reply_seen));
    value = reply_data;
  endtask

  // ===========================================================================
  // Vectors
  // ===========================================================================
  logic [255:0] file_beats  [0:MAX_BEATS];
  logic [8:0]   file_pivots [0:64];
  logic [20:0]  file_status [0:1];

  // Entries start as all ones, which no record holds, to catch a short file
  task automatic read_beats(string name, int count, output logic [255:0] beats [$]);
    for (int i = 0; i <= MAX_BEATS; i++)
      file_beats[i] = '1;
    $readmemh(name, file_beats);
    if (file_beats[count - 1] == '1 || file_beats[count] != '1) begin
      $display("BENCH FAIL %s does not hold %0d beats", name, count);
      $finish;
    end
    beats.delete();
    for (int i = 0; i < count; i++)
      beats.push_back(file_beats[i]);
  endtask

  typedef struct {
    string name;
    int    rows;
    int    width;
  } panel_t;

  function automatic panel_t panel_of(string name);
    panel_t panel;
    panel.name = name;
    case (name)
      "full":       begin panel.rows = 256; panel.width = 64; end
      "w16":        begin panel.rows = 64;  panel.width = 16; end
      "small":      begin panel.rows = 8;   panel.width = 8;  end
      "singular":   begin panel.rows = 32;  panel.width = 16; end
      "pivot_rows": begin panel.rows = 64;  panel.width = 16; end
      "full_plan":  begin panel.rows = 256; panel.width = 64; end
      "huge_pivot": begin panel.rows = 16;  panel.width = 8;  end
      default:      begin panel.rows = 0;   panel.width = 0;  end
    endcase
    return panel;
  endfunction

  function automatic int width_code(int width);
    case (width)
      8:       return 0;
      16:      return 1;
      32:      return 2;
      default: return 3;
    endcase
  endfunction

  function automatic logic [19:0] command_word(int opcode, int rows, int width);
    logic [19:0] word;
    word      = '0;
    word[1:0] = 2'(opcode);
    word[6:2] = 5'(rows / 8 - 1);
    word[8:7] = 2'(width_code(width));
    return word;
  endfunction

  // ===========================================================================
  // Commands
  // ===========================================================================
  int command_rises;

  // Writes COMMAND and expects it accepted: busy must have risen before the
  // write is answered.
  task automatic issue(string what, logic [19:0] word);
    busy_allowed  = 1'b1;
    command_rises = busy_rises;
    ring_send(KIND_WRITE, ADDR_COMMAND, word);
    expect_reply(what, KIND_RESPONSE, 20'h0);
    if (busy_rises == command_rises)
      fail($sformatf("%s: answered before busy rose", what));
  endtask

  // Waits for the command's busy to fall; limit is in clk cycles
  task automatic finish_command(string what, int limit);
    int start;
    start = core_cycle;
    while (busy_falls == 0 || busy_rises != busy_falls || busy_rises == command_rises) begin
      @(negedge clk);
      if (core_cycle - start > limit) begin
        fail($sformatf("%s: still busy after %0d cycles", what, limit));
        $finish;
      end
    end
    busy_allowed = 1'b0;
  endtask

  task automatic load_beats(string what, logic [255:0] beats [$], int rows, int width);
    ld_beats = beats;
    ld_armed = 1'b1;
    issue(what, command_word(OP_LOAD, rows, width));
    finish_command(what, 40 * beats.size() + 2000);
    if (ld_beats.size() != 0)
      fail($sformatf("%s: busy fell with %0d beats not taken", what, ld_beats.size()));
    else if (fall_cycle - last_ld_cycle > 24)
      fail($sformatf("%s: busy fell %0d cycles after the last beat", what, fall_cycle - last_ld_cycle));
    ld_armed = 1'b0;
  endtask

  task automatic store_beats(string what, logic [255:0] beats [$], int rows, int width);
    st_expect = beats;
    st_armed  = 1'b1;
    st_beat   = 0;
    issue(what, command_word(OP_STORE, rows, width));
    finish_command(what, 40 * beats.size() + 2000);
    if (st_expect.size() != 0)
      fail($sformatf("%s: busy fell with %0d beats not stored", what, st_expect.size()));
    else if (fall_cycle - last_st_cycle > 8)
      fail($sformatf("%s: busy fell %0d cycles after the last beat", what, fall_cycle - last_st_cycle));
    st_armed = 1'b0;
  endtask

  task automatic factor_panel(string what, int rows, int width, int limit);
    issue(what, command_word(OP_FACTOR, rows, width));
    finish_command(what, limit);
  endtask

  // STATUS and PIVOT[0..width-1] against the case files
  task automatic check_results(string name, int width);
    logic [19:0] value;
    for (int i = 0; i <= 64; i++)
      file_pivots[i] = '1;
    file_status[0] = '1;
    file_status[1] = '1;
    $readmemh({"tests/cases/", name, "_piv.hex"}, file_pivots);
    $readmemh({"tests/cases/", name, "_status.hex"}, file_status);
    if (file_pivots[width - 1] == '1 || file_pivots[width] != '1 || file_status[0] == '1) begin
      $display("BENCH FAIL tests/cases/%s_piv.hex or _status.hex malformed", name);
      $finish;
    end
    read_register(ADDR_STATUS, value);
    if (value !== file_status[0][19:0])
      fail($sformatf("%s STATUS expected %h seen %h", name, file_status[0][19:0], value));
    for (int k = 0; k < width; k++) begin
      read_register(ADDR_PIVOT + 8'(k), value);
      if (value[7:0] !== file_pivots[k][7:0])
        fail($sformatf("%s PIVOT[%0d] expected %0d seen %0d", name, k, file_pivots[k][7:0], value[7:0]));
    end
  endtask

  // Load, factor, store against NAME_out.hex, then STATUS and pivots
  task automatic run_panel(string name, int factor_limit);
    panel_t       panel;
    logic [255:0] beats [$];
    int           start;
    panel = panel_of(name);
    read_beats({"tests/cases/", name, "_in.hex"}, panel.rows * panel.width / 8, beats);
    load_beats({name, " load"}, beats, panel.rows, panel.width);
    start = busy_cycles;
    factor_panel({name, " factor"}, panel.rows, panel.width, factor_limit);
    $display("%s: factor %0dx%0d took %0d cycles", test_name, panel.rows, panel.width, busy_cycles - start);
    read_beats({"tests/cases/", name, "_out.hex"}, panel.rows * panel.width / 8, beats);
    store_beats({name, " store"}, beats, panel.rows, panel.width);
    check_results(name, panel.width);
  endtask

  // Streamed Schur update of rows x 32; returns the busy cycles
  task automatic run_schur(string name, int rows, bit load_panel, output int cycles);
    logic [255:0] beats [$];
    int           start;
    if (load_panel) begin
      read_beats({"tests/cases/", name, "_lu.hex"}, rows * 8, beats);
      load_beats({name, " L|U load"}, beats, rows, 64);
    end
    read_beats({"tests/cases/", name, "_cin.hex"}, rows * 4, beats);
    ld_beats = beats;
    ld_armed = 1'b1;
    ld_taken = 0;
    read_beats({"tests/cases/", name, "_cout.hex"}, rows * 4, beats);
    st_expect = beats;
    st_armed  = 1'b1;
    st_beat   = 0;
    start = busy_cycles;
    issue({name, " command"}, command_word(OP_SCHUR, rows, 32));
    finish_command(name, 40 * rows + 4000);
    cycles = busy_cycles - start;
    if (ld_beats.size() != 0 || st_expect.size() != 0)
      fail($sformatf("%s: busy fell with %0d C beats not taken and %0d results not stored", name,
                     ld_beats.size(), st_expect.size()));
    else if (fall_cycle - last_st_cycle > 8)
      fail($sformatf("%s: busy fell %0d cycles after the last beat", name, fall_cycle - last_st_cycle));
    ld_armed = 1'b0;
    st_armed = 1'b0;
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================
  // Both minimum lengths are four ring_clk cycles.
  localparam real RESET_NS = 40.0;

  // What the bench drops when the core enters reset: the command is aborted
  task automatic core_reset_begin();
    rst_n        = 1'b0;
    ld_armed     = 1'b0;
    ld_beats.delete();
    st_armed     = 1'b0;
    st_expect.delete();
    busy_allowed = 1'b0;
  endtask

  task automatic pulse_reset(bit core, bit ring, real length_ns);
    if (core)
      core_reset_begin();
    if (ring)
      ring_rst_n = 1'b0;
    #(length_ns);
    if (core)
      rst_n = 1'b1;
    if (ring)
      ring_rst_n = 1'b1;
  endtask

  // Waits on a random phase of clk so that reset edges fall anywhere
  task automatic random_phase();
    #(0.05 + ($urandom_range(0, 1000) / 1000.0) * (period_ns - 0.1));
  endtask

  // The first clk cycle after rst_n rises offers a load beat that nothing
  // may take, and the first ring cycle carries a COMMAND write, retried
  // while the core is still seen in reset.
  task automatic first_access_after_core_reset(logic [255:0] beats [$], int rows, int width);
    int tries;
    wait (rst_n == 1'b1);
    first_ld_after_reset = 1'b1;
    repeat (4) @(negedge clk);
    first_ld_after_reset = 1'b0;
    ld_beats = beats;
    ld_armed = 1'b1;
    tries    = 0;
    do begin
      busy_allowed  = 1'b1;
      command_rises = busy_rises;
      ring_send(KIND_WRITE, ADDR_COMMAND, command_word(OP_LOAD, rows, width));
      tries++;
      if (!reply_seen || (reply_kind == KIND_ERROR && reply_data != 20'd4))
        fail($sformatf("command after core reset: kind %0d code %0d seen %0d", reply_kind, reply_data, reply_seen));
      if (reply_kind == KIND_ERROR && busy_rises != command_rises)
        fail("command refused after core reset but busy rose");
    end while (reply_seen && reply_kind == KIND_ERROR && tries < 8);
    if (reply_kind != KIND_RESPONSE)
      fail("command never accepted after core reset");
    finish_command("load after core reset", 40 * beats.size() + 2000);
    if (ld_beats.size() != 0)
      fail($sformatf("load after core reset: %0d beats not taken", ld_beats.size()));
    ld_armed = 1'b0;
    if (tries > 1)
      $display("%s: command after core reset accepted at try %0d", test_name, tries);
  endtask

  // ===========================================================================
  // Test programs
  // ===========================================================================
  // The second panel's pivot rows differ from the first's in almost every
  // index bit, and some of its multipliers fall just below 2^-126
  task automatic test_full();
    watchdog_ns = $realtime + 520000.0;
    run_panel("full", 160000);
    run_panel("full_plan", 160000);
  endtask

  task automatic test_panels();
    watchdog_ns = $realtime + 70000.0;
    ld_gap_percent = 30;
    st_gap_percent = 40;
    ld_noise       = 1'b1;
    run_panel("w16", 20000);
    run_panel("small", 8000);
    run_panel("singular", 20000);
    run_panel("pivot_rows", 20000);
    run_panel("huge_pivot", 8000);
  endtask

  task automatic test_workload();
    int  cycles_256;
    int  cycles_128;
    real rate;
    watchdog_ns = $realtime + 25000.0;
    run_schur("schur256", 256, 1'b1, cycles_256);
    run_schur("schur128", 128, 1'b1, cycles_128);
    $display("FIGURE schur_cycles %0d", cycles_256);
    $display("FIGURE schur128_cycles %0d", cycles_128);
    if (cycles_256 <= cycles_128)
      fail("the 256-row update was not slower than the 128-row one");
    else begin
      rate = (256.0 - 128.0) * 32.0 * 32.0 / (cycles_256 - cycles_128);
      $display("FIGURE array_macs_per_cycle %0.2f", rate);
    end
  endtask

  task automatic test_schur_backpressure();
    int cycles;
    watchdog_ns = $realtime + 45000.0;
    ld_gap_percent = 35;
    st_gap_percent = 45;
    run_schur("schur256", 256, 1'b1, cycles);
    $display("%s: 256-row update with back-pressure took %0d cycles", test_name, cycles);

    // The last C beat of every pass comes late, by a delay that steps one
    // cycle a pass through nine values, so the pass being fed waits before
    // its last step for none to several cycles. A wait of one cycle puts a
    // single bubble between the two accumulators' last ops, and the quiet
    // row groups of this case meet it with one accumulator at zero and the
    // other not.
    ld_gap_percent = 0;
    st_gap_percent = 0;
    ld_hold_base   = 20;
    ld_hold_span   = 9;
    run_schur("schur_cancel", 256, 1'b1, cycles);
    ld_hold_span   = 0;
    $display("%s: cancelling update with late pass ends took %0d cycles", test_name, cycles);
  endtask

  // ---------------------------------------------------------------------------
  // Long stream stalls in a Schur update
  // ---------------------------------------------------------------------------
  // One stall of 100 cycles a pass, starting from two beats before the pass's
  // first beat to thirteen beats into it, so that every pass meets the stall
  // at another point of its drain or of its C arrival.
  task automatic stall_every_pass(bit store, int passes);
    for (int pass = 0; pass < passes; pass++) begin
      int beat;
      beat = 16 * pass + pass % 16 - 2;
      if (beat < 0)
        beat = 0;
      if (store) begin
        st_stall_beat.push_back(beat);
        st_stall_cycles.push_back(100);
      end else begin
        ld_stall_beat.push_back(beat);
        ld_stall_cycles.push_back(100);
      end
    end
  endtask

  // Stalls placed by clk cycle: each starts 1 to 80 cycles after the end of
  // the one before, in steps of 7, so that they meet every cycle of the
  // 64-cycle pass schedule
  task automatic stall_by_cycle(bit store, int count, int length);
    fork
      begin
        for (int k = 0; k < count; k++) begin
          repeat (1 + (k * 7) % 80) @(negedge clk);
          if (!st_armed)
            break;
          if (store) begin
            st_stall_left = length;
            wait (st_stall_left == 0);
          end else begin
            ld_hold_left = length;
            wait (ld_hold_left == 0);
          end
        end
      end
    join_none
  endtask

  task automatic test_stalls();
    logic [255:0] beats [$];
    int           cycles;
    int           beat;
    int           load_beat;
    int           stall_cycles;
    int           stall_count;

    watchdog_ns = $realtime + 80000.0;
    read_beats("tests/cases/schur256_lu.hex", 2048, beats);
    load_beats("schur256 L|U load", beats, 256, 64);

    // st_ready low for 100 cycles once a pass
    stall_every_pass(1'b1, 64);
    run_schur("schur256", 256, 1'b0, cycles);
    $display("%s: schur256 with a 100-cycle store stall every pass took %0d cycles", test_name, cycles);
    if (st_stall_beat.size() != 0)
      fail($sformatf("%0d store stalls never reached", st_stall_beat.size()));

    // ld_valid low for 100 cycles once a pass
    stall_every_pass(1'b0, 64);
    run_schur("schur256", 256, 1'b0, cycles);
    $display("%s: schur256 with a 100-cycle load gap every pass took %0d cycles", test_name, cycles);
    if (ld_stall_beat.size() != 0)
      fail($sformatf("%0d load gaps never reached", ld_stall_beat.size()));

    // stalls placed by cycle on each stream in turn
    stall_by_cycle(1'b1, 40, 70);
    run_schur("schur256", 256, 1'b0, cycles);
    $display("%s: schur256 with 40 store stalls of 70 cycles placed by cycle took %0d cycles", test_name, cycles);
    stall_by_cycle(1'b0, 40, 70);
    run_schur("schur256", 256, 1'b0, cycles);
    $display("%s: schur256 with 40 load gaps of 70 cycles placed by cycle took %0d cycles", test_name, cycles);
    st_stall_left = 0;
    ld_hold_left  = 0;

    // both streams, random beats and lengths, on the cancelling operands
    read_beats("tests/cases/schur_cancel_lu.hex", 2048, beats);
    load_beats("schur_cancel L|U load", beats, 256, 64);
    stall_cycles = 0;
    stall_count  = 0;
    beat         = 0;
    load_beat    = 0;
    forever begin
      beat += $urandom_range(8, 48);
      load_beat = beat + $urandom_range(0, 20) - 10;
      if (beat > 1023 || load_beat > 1023)
        break;
      if (ld_stall_beat.size() > 0 && load_beat <= ld_stall_beat[$])
        load_beat = ld_stall_beat[$] + 1;
      st_stall_beat.push_back(beat);
      st_stall_cycles.push_back($urandom_range(1, 120));
      ld_stall_beat.push_back(load_beat);
      ld_stall_cycles.push_back($urandom_range(1, 120));
      stall_cycles += st_stall_cycles[$] + ld_stall_cycles[$];
      stall_count++;
    end
    ld_gap_percent = 10;
    st_gap_percent = 10;
    run_schur("schur_cancel", 256, 1'b0, cycles);
    $display("%s: schur_cancel with %0d stalls on each stream (%0d cycles in all) took %0d cycles", test_name,
             stall_count, stall_cycles, cycles);
    if (ld_stall_beat.size() != 0 || st_stall_beat.size() != 0)
      fail($sformatf("%0d load and %0d store stalls never reached", ld_stall_beat.size(), st_stall_beat.size()));
    ld_stall_beat.delete();
    ld_stall_cycles.delete();
    st_stall_beat.delete();
    st_stall_cycles.delete();
  endtask

  // ---------------------------------------------------------------------------
  // Own answers against through flits
  // ---------------------------------------------------------------------------
  function automatic logic [40:0] request_cycle(logic [1:0] kind, logic [7:0] address, logic [19:0] data);
    return {1'b1, make_flit(NODE, other_node(), kind, address, data)};
  endfunction

  function automatic logic [40:0] through_cycle();
    return {1'b1, make_flit(other_node(), other_node(), 2'($urandom), 8'($urandom), 20'($urandom))};
  endfunction

  function automatic logic [40:0] quiet_cycle();
    return {1'b0, 40'($urandom)};
  endfunction

  // Presents one flit or none a cycle from the first free cycle, then waits
  // for every answer; answers are logged with their cycle
  task automatic run_script(logic [40:0] entries [$]);
    ring_idle();
    response_cycles.delete();
    response_flits.delete();
    script_popped = 0;
    ring_script   = entries;
    wait (ring_script.size() == 0);
    repeat (40) @(negedge ring_clk);
  endtask

  // Answers seen at these cycles after the script's first cycle, and no others
  task automatic expect_answers(string what, int offsets [$]);
    string seen;
    bit    match;
    seen = "";
    foreach (response_cycles[i])
      seen = {seen, $sformatf(" %0d", response_cycles[i] - script_first_cycle)};
    match = (response_cycles.size() == offsets.size());
    foreach (offsets[i])
      if (match && response_cycles[i] - script_first_cycle != offsets[i])
        match = 1'b0;
    if (!match)
      fail($sformatf("%s: answers at cycles%s, expected %p", what, seen, offsets));
  endtask

  task automatic expect_answer_data(string what, int index, logic [1:0] kind, logic [19:0] data);
    if (index >= response_flits.size())
      fail($sformatf("%s: answer %0d missing", what, index));
    else if (response_flits[index][29:28] != kind || response_flits[index][19:0] != data)
      fail($sformatf("%s: answer %0d is %h", what, index, response_flits[index]));
  endtask

  task automatic clear_overrun(string what);
    logic [19:0] value;
    read_register(ADDR_RING_STATUS, value);
    if (value[0] != 1'b1)
      fail($sformatf("%s: RING_STATUS overrun not set", what));
    ring_send(KIND_WRITE, ADDR_RING_STATUS, 20'h1);
    expect_reply("RING_STATUS write 1", KIND_RESPONSE, 20'h0);
  endtask

  task automatic test_ring_meet();
    logic [40:0] script [$];
    logic [19:0] value;
    int          latency;
    int          latency_min;
    int          latency_max;
    int          dropped_before;
    int          allowed [$];

    watchdog_ns = $realtime + 40000.0;
    background_percent = 0;

    // NODE_ID answer due on the second edge, behind 0 to 4 through flits
    for (int count = 0; count <= 4; count++) begin
      script = '{request_cycle(KIND_READ, ADDR_NODE_ID, 20'h0)};
      repeat (count)
        script.push_back(through_cycle());
      run_script(script);
      expect_answers($sformatf("NODE_ID read behind %0d through flits", count), '{2 + count});
      expect_answer_data("NODE_ID read", 0, KIND_RESPONSE, 20'(NODE));
    end

    // the node is busy up to the edge that moves its answer out
    dropped_before = dropped_requests;
    run_script('{request_cycle(KIND_READ, ADDR_NODE_ID, 20'h0),
                 request_cycle(KIND_READ, ADDR_RING_STATUS, 20'h0)});
    expect_answers("second request on the answer's edge", '{2});
    expect_answer_data("NODE_ID read", 0, KIND_RESPONSE, 20'(NODE));
    if (dropped_requests != dropped_before + 1)
      fail("request on the answer's edge not counted as dropped");
    clear_overrun("request on the answer's edge");

    run_script('{request_cycle(KIND_READ, ADDR_NODE_ID, 20'h0), quiet_cycle(),
                 request_cycle(KIND_READ, ADDR_RING_STATUS, 20'h0)});
    expect_answers("second request after the answer's edge", '{2, 4});
    expect_answer_data("RING_STATUS read", 1, KIND_RESPONSE, 20'h0);

    run_script('{request_cycle(KIND_READ, ADDR_NODE_ID, 20'h0), through_cycle(),
                 request_cycle(KIND_READ, ADDR_RING_STATUS, 20'h0),
                 request_cycle(KIND_READ, ADDR_RING_STATUS, 20'h0)});
    expect_answers("requests around an answer held by a through flit", '{3, 5});
    clear_overrun("request while the answer was held");

    // STATUS latency across the crossing
    latency_min = 1000;
    latency_max = 0;
    for (int i = 0; i < 6; i++) begin
      run_script('{request_cycle(KIND_READ, ADDR_STATUS, 20'h0)});
      if (response_cycles.size() != 1)
        fail($sformatf("STATUS read: %0d answers", response_cycles.size()));
      else begin
        latency = response_cycles[0] - script_first_cycle;
        latency_min = (latency < latency_min) ? latency : latency_min;
        latency_max = (latency > latency_max) ? latency : latency_max;
      end
      repeat ($urandom_range(0, 3)) @(negedge clk);
    end
    $display("%s: STATUS answered after %0d to %0d ring cycles", test_name, latency_min, latency_max);
    if (latency_max > 24)
      fail($sformatf("STATUS answered after %0d ring cycles", latency_max));

    // two through flits placed on the cycles where the STATUS answer is due
    for (int due = latency_min - 2; due <= latency_max + 1; due++) begin
      script = '{request_cycle(KIND_READ, ADDR_STATUS, 20'h0)};
      for (int cycle = 1; cycle <= due; cycle++)
        script.push_back(cycle >= due - 1 ? through_cycle() : quiet_cycle());
      run_script(script);
      allowed = '{};
      for (int ready = latency_min; ready <= latency_max; ready++)
        allowed.push_back((ready == due || ready == due + 1) ? due + 2 : ready);
      if (response_cycles.size() != 1)
        fail($sformatf("STATUS read met by through flits at %0d: %0d answers", due, response_cycles.size()));
      else if (!((response_cycles[0] - script_first_cycle) inside {allowed}))
        fail($sformatf("STATUS answer met by through flits at %0d and %0d left at %0d, expected one of %p", due,
                       due + 1, response_cycles[0] - script_first_cycle, allowed));
      expect_answer_data("STATUS read", 0, KIND_RESPONSE, 20'h0);
    end

    // a through flit on every cycle for 30 cycles holds the answer to the end
    script = '{request_cycle(KIND_READ, ADDR_STATUS, 20'h0)};
    repeat (30)
      script.push_back(through_cycle());
    run_script(script);
    expect_answers("STATUS read behind 30 through flits", '{32});

    // a second request at each cycle of the crossing is dropped
    for (int cycle = 1; cycle < latency_min; cycle++) begin
      dropped_before = dropped_requests;
      script = '{request_cycle(KIND_READ, ADDR_STATUS, 20'h0)};
      repeat (cycle - 1)
        script.push_back(quiet_cycle());
      script.push_back(request_cycle(KIND_READ, ADDR_NODE_ID, 20'h0));
      run_script(script);
      if (response_cycles.size() != 1 || dropped_requests != dropped_before + 1)
        fail($sformatf("NODE_ID request %0d cycles into a STATUS read: %0d answers", cycle, response_cycles.size()));
      expect_answer_data("STATUS read with a dropped request", 0, KIND_RESPONSE, 20'h0);
      clear_overrun("request during the crossing");
    end

    // a host polling STATUS sends each request in the cycle its answer arrives
    background_percent = 50;
    for (int i = 0; i < 3; i++) begin
      logic [7:0] address;
      address = (i == 1) ? ADDR_NODE_ID : ADDR_STATUS;
      ring_idle();
      dropped_before = dropped_requests;
      latency = response_count;
      poll_flit = make_flit(NODE, other_node(), KIND_READ, address, 20'h0);
      poll_left = 11;
      ring_tx.push_back(poll_flit);
      wait (poll_left == 0);
      ring_idle();
      if (response_count - latency != 12 || dropped_requests != dropped_before)
        fail($sformatf("polling host: %0d answers to 12 requests, %0d dropped", response_count - latency,
                       dropped_requests - dropped_before));
    end
    background_percent = 0;
    read_register(ADDR_RING_STATUS, value);
    if (value[0] != 1'b0)
      fail("RING_STATUS overrun set by a polling host");
    $display("%s: own answers met by through flits, dropped requests and polling hosts checked", test_name);
    background_percent = 30;
  endtask

  // Registers, errors, overrun, forwarding under load and command rules
  task automatic test_ring();
    logic [19:0]  value;
    logic [19:0]  word;
    logic [255:0] beats [$];
    logic [7:0]   bad [$];
    int           forwarded_before;
    int           start;

    watchdog_ns = $realtime + 30000.0;
    background_percent = 30;

    read_register(ADDR_NODE_ID, value);
    if (value[4:0] != NODE)
      fail($sformatf("NODE_ID expected %0d seen %0d", NODE, value[4:0]));
    read_register(ADDR_RING_STATUS, value);
    if (value[0] != 1'b0)
      fail("RING_STATUS overrun set after reset");
    read_register(ADDR_STATUS, value);
    if (value != 20'h0)
      fail($sformatf("STATUS after reset expected 0 seen %h", value));

    // unmapped addresses and writes to read-only registers: error 1
    bad = '{8'h02, 8'h0f, 8'h12, 8'h20, 8'h3f, 8'h80, 8'hc5, 8'hff};
    foreach (bad[i]) begin
      ring_send(KIND_READ, bad[i], 20'h0);
      expect_reply($sformatf("read of unmapped %h", bad[i]), KIND_ERROR, 20'd1);
      ring_send(KIND_WRITE, bad[i], 20'($urandom));
      expect_reply($sformatf("write of unmapped %h", bad[i]), KIND_ERROR, 20'd1);
    end
    bad = '{ADDR_NODE_ID, ADDR_STATUS, 8'h40, 8'h5a, 8'h7f};
    foreach (bad[i]) begin
      ring_send(KIND_WRITE, bad[i], 20'($urandom));
      expect_reply($sformatf("write of read-only %h", bad[i]), KIND_ERROR, 20'd1);
    end

    // invalid command: factor with R < W, error 3 and STATUS[8]
    ring_send(KIND_WRITE, ADDR_COMMAND, command_word(OP_FACTOR, 8, 16));
    expect_reply("factor 8x16", KIND_ERROR, 20'd3);
    read_register(ADDR_STATUS, value);
    if (value != 20'h100)
      fail($sformatf("STATUS after an invalid command expected 100 seen %h", value));

    // an accepted command clears STATUS[8]; COMMAND reads back
    read_beats("tests/cases/w16_in.hex", 128, beats);
    load_beats("w16 load", beats, 64, 16);
    read_register(ADDR_STATUS, value);
    if (value != 20'h0)
      fail($sformatf("STATUS after an accepted command expected 0 seen %h", value));
    read_register(ADDR_COMMAND, value);
    if (value != command_word(OP_LOAD, 64, 16))
      fail($sformatf("COMMAND read back %h, expected %h", value, command_word(OP_LOAD, 64, 16)));

    // command while busy: error 2, nothing changes, the factor completes
    word = command_word(OP_FACTOR, 64, 16);
    issue("w16 factor", word);
    ring_send(KIND_WRITE, ADDR_COMMAND, command_word(OP_STORE, 64, 16));
    expect_reply("store while busy", KIND_ERROR, 20'd2);
    read_register(ADDR_STATUS, value);
    if (value[0] != 1'b1 || value[8] != 1'b0)
      fail($sformatf("STATUS during factor expected busy set and [8] clear, seen %h", value));
    read_register(ADDR_COMMAND, value);
    if (value != word)
      fail($sformatf("COMMAND read back %h during factor, expected %h", value, word));
    ring_send(KIND_WRITE, ADDR_COMMAND, command_word(OP_FACTOR, 8, 16));
    expect_reply("invalid command while busy", KIND_ERROR, 20'd2);
    finish_command("w16 factor", 20000);
    read_beats("tests/cases/w16_out.hex", 128, beats);
    store_beats("w16 store", beats, 64, 16);
    check_results("w16", 16);

    // overrun: a request while one crosses to the core is dropped
    ring_idle();
    response_valid = 1'b0;
    start = dropped_requests;
    ring_tx.push_back(make_flit(NODE, other_node(), KIND_READ, ADDR_STATUS, 20'h0));
    ring_tx.push_back(make_flit(NODE, other_node(), KIND_READ, ADDR_NODE_ID, 20'h0));
    wait (ring_tx.size() == 0);
    repeat (64) @(negedge ring_clk);
    if (dropped_requests != start + 1 || !response_valid || response_kind != KIND_RESPONSE)
      fail("second of two back-to-back requests was not the one dropped");
    read_register(ADDR_RING_STATUS, value);
    if (value[0] != 1'b1)
      fail("RING_STATUS overrun not set");
    ring_send(KIND_WRITE, ADDR_RING_STATUS, 20'h0);
    expect_reply("RING_STATUS write 0", KIND_RESPONSE, 20'h0);
    read_register(ADDR_RING_STATUS, value);
    if (value[0] != 1'b1)
      fail("RING_STATUS overrun cleared by writing 0");
    ring_send(KIND_WRITE, ADDR_RING_STATUS, 20'h1);
    expect_reply("RING_STATUS write 1", KIND_RESPONSE, 20'h0);
    read_register(ADDR_RING_STATUS, value);
    if (value[0] != 1'b0)
      fail("RING_STATUS overrun not cleared by writing 1");

    // forwarding has priority: the answer waits for a free cycle
    forwarded_before = forwarded;
    background_percent = 100;
    ring_idle();
    response_valid = 1'b0;
    ring_tx.push_back(make_flit(NODE, other_node(), KIND_READ, ADDR_STATUS, 20'h0));
    wait (ring_tx.size() == 0);
    repeat (40) @(negedge ring_clk);
    if (response_valid)
      fail("response sent while every ring cycle forwarded a flit");
    background_percent = 0;
    repeat (4) @(negedge ring_clk);
    if (!response_valid || response_kind != KIND_RESPONSE || response_data != 20'h0)
      fail("held response not sent in the first free ring cycle");
    background_percent = 30;
    $display("%s: %0d flits forwarded", test_name, forwarded);
    if (forwarded - forwarded_before < 35)
      fail("forwarding burst too short");

    // time-out: with clk stopped a core register gets error 5, and the late
    // acknowledge after clk restarts must not answer a later request
    ring_idle();
    clk_stopped = 1'b1;
    ring_send(KIND_READ, ADDR_STATUS, 20'h0);
    expect_reply("STATUS read with clk stopped", KIND_ERROR, 20'd5);
    read_register(ADDR_NODE_ID, value);
    if (value[4:0] != NODE)
      fail("NODE_ID not answered with clk stopped");
    clk_stopped = 1'b0;
    read_register(ADDR_PIVOT + 8'd5, value);
    if (value[7:0] != file_pivots[5][7:0])
      fail($sformatf("PIVOT[5] after the time-out expected %0d seen %0d", file_pivots[5][7:0], value[7:0]));
    read_register(ADDR_STATUS, value);
    if (value != 20'h0)
      fail($sformatf("STATUS after the time-out expected 0 seen %h", value));
    read_beats("tests/cases/w16_out.hex", 128, beats);
    store_beats("w16 store after the time-out", beats, 64, 16);
  endtask

  // ---------------------------------------------------------------------------
  // Resets in mid-traffic
  // ---------------------------------------------------------------------------
  // Core reset alone: in a factor, in a load, in a store and in a streamed
  // update, at the minimum length, and once for long enough to read the
  // registers from the ring while it lasts.
  task automatic test_reset_core();
    logic [255:0] beats [$];
    logic [255:0] small_beats [$];
    logic [19:0]  value;
    int           cycles;
    int           forwarded_before;
    int           threshold;

    watchdog_ns = $realtime + 45000.0;
    background_percent = 25;
    ld_noise = 1'b1;
    read_beats("tests/cases/small_in.hex", 8, small_beats);

    // in a factor, with a STATUS read in the reset
    read_beats("tests/cases/w16_in.hex", 128, beats);
    load_beats("w16 load", beats, 64, 16);
    issue("w16 factor", command_word(OP_FACTOR, 64, 16));
    repeat ($urandom_range(200, 2000)) @(negedge clk);
    random_phase();
    fork
      pulse_reset(1'b1, 1'b0, RESET_NS);
      begin
        @(negedge ring_clk);
        ring_send(KIND_READ, ADDR_STATUS, 20'h0);
        if (!reply_seen || reply_kind != KIND_ERROR || (reply_data != 20'd4 && reply_data != 20'd5))
          fail($sformatf("STATUS read in core reset: kind %0d data %0d seen %0d", reply_kind, reply_data,
                         reply_seen));
        else
          $display("%s: STATUS read in a minimum core reset answered with error %0d", test_name, reply_data);
      end
    join
    first_access_after_core_reset(beats, 64, 16);
    run_panel("w16", 20000);

    // in a load
    ld_gap_percent = 20;
    ld_beats = beats;
    ld_armed = 1'b1;
    threshold = 128 - $urandom_range(10, 100);
    issue("w16 load", command_word(OP_LOAD, 64, 16));
    wait (ld_beats.size() < threshold);
    random_phase();
    pulse_reset(1'b1, 1'b0, RESET_NS);
    first_access_after_core_reset(small_beats, 8, 8);
    store_beats("small store", small_beats, 8, 8);
    load_beats("w16 reload", beats, 64, 16);
    store_beats("w16 store of the load", beats, 64, 16);

    // in a store under back-pressure, long enough for ring traffic in it
    st_gap_percent = 40;
    st_expect = beats;
    st_armed  = 1'b1;
    st_beat   = 0;
    threshold = $urandom_range(5, 100);
    issue("w16 store", command_word(OP_STORE, 64, 16));
    wait (st_beat > threshold);
    random_phase();
    forwarded_before = forwarded;
    fork
      pulse_reset(1'b1, 1'b0, 600.0);
      begin
        @(negedge ring_clk);
        ring_send(KIND_READ, ADDR_STATUS, 20'h0);
        expect_reply("STATUS read in core reset", KIND_ERROR, 20'd4);
        ring_send(KIND_READ, ADDR_PIVOT + 8'd3, 20'h0);
        expect_reply("PIVOT read in core reset", KIND_ERROR, 20'd4);
        ring_send(KIND_WRITE, ADDR_COMMAND, command_word(OP_STORE, 8, 8));
        expect_reply("COMMAND write in core reset", KIND_ERROR, 20'd4);
        read_register(ADDR_NODE_ID, value);
        if (value[4:0] != NODE)
          fail("NODE_ID not answered in core reset");
        read_register(ADDR_RING_STATUS, value);
      end
    join
    if (forwarded == forwarded_before)
      fail("no flit forwarded during core reset");
    st_gap_percent = 0;
    first_access_after_core_reset(small_beats, 8, 8);
    store_beats("small store", small_beats, 8, 8);

    // in a streamed update under back-pressure
    st_gap_percent = 30;
    read_beats("tests/cases/schur128_lu.hex", 1024, beats);
    load_beats("schur128 L|U load", beats, 128, 64);
    read_beats("tests/cases/schur128_cin.hex", 512, beats);
    ld_beats = beats;
    ld_armed = 1'b1;
    read_beats("tests/cases/schur128_cout.hex", 512, beats);
    st_expect = beats;
    st_armed  = 1'b1;
    st_beat   = 0;
    threshold = $urandom_range(20, 400);
    issue("schur128", command_word(OP_SCHUR, 128, 32));
    wait (st_beat > threshold);
    random_phase();
    pulse_reset(1'b1, 1'b0, RESET_NS);
    wait (rst_n == 1'b1);
    repeat (8) @(negedge ring_clk);
    read_register(ADDR_STATUS, value);
    if (value != 20'h0)
      fail($sformatf("STATUS after core reset expected 0 seen %h", value));
    run_schur("schur128", 128, 1'b0, cycles);
  endtask

  // Ring reset alone: flits in flight are lost, the core command goes on
  task automatic test_reset_ring();
    logic [255:0] beats [$];
    logic [255:0] out_beats [$];
    logic [19:0]  value;
    logic [39:0]  flit;
    int           threshold;

    watchdog_ns = $realtime + 30000.0;
    background_percent = 30;
    ld_noise = 1'b1;

    // in a factor, with overrun set and a core read in flight
    read_beats("tests/cases/w16_in.hex", 128, beats);
    load_beats("w16 load", beats, 64, 16);
    issue("w16 factor", command_word(OP_FACTOR, 64, 16));
    ring_idle();
    ring_tx.push_back(make_flit(NODE, other_node(), KIND_READ, ADDR_STATUS, 20'h0));
    ring_tx.push_back(make_flit(NODE, other_node(), KIND_READ, ADDR_STATUS, 20'h0));
    wait (ring_tx.size() == 0);
    repeat (30) @(negedge ring_clk);
    read_register(ADDR_RING_STATUS, value);
    if (value[0] != 1'b1)
      fail("RING_STATUS overrun not set");
    ring_tx.push_back(make_flit(NODE, other_node(), KIND_READ, ADDR_STATUS, 20'h0));
    wait (ring_tx.size() == 0);
    random_phase();
    pulse_reset(1'b0, 1'b1, RESET_NS);

    // first flit on the fourth ring_clk edge after the reset
    ring_tx.push_back(make_flit(NODE, other_node(), KIND_READ, ADDR_RING_STATUS, 20'h0));
    response_valid = 1'b0;
    wait (ring_tx.size() == 0);
    if (ring_rise_edges != 3)
      fail($sformatf("first flit not sent for the fourth edge (%0d)", ring_rise_edges + 1));
    repeat (40) @(negedge ring_clk);
    if (!response_valid || response_kind != KIND_RESPONSE || response_data[0] != 1'b0)
      fail("RING_STATUS read on the fourth edge after ring reset not answered with 0");
    finish_command("w16 factor through ring reset", 20000);
    read_beats("tests/cases/w16_out.hex", 128, out_beats);
    store_beats("w16 store", out_beats, 64, 16);
    check_results("w16", 16);

    // in a store under back-pressure; first flit is for another node
    st_gap_percent = 40;
    st_expect = out_beats;
    st_armed  = 1'b1;
    st_beat   = 0;
    threshold = $urandom_range(5, 60);
    issue("w16 store", command_word(OP_STORE, 64, 16));
    wait (st_beat > threshold);
    random_phase();
    pulse_reset(1'b0, 1'b1, RESET_NS);
    flit = make_flit(other_node(), other_node(), 2'($urandom), 8'($urandom), 20'($urandom));
    ring_tx.push_back(flit);
    wait (ring_tx.size() == 0);
    if (ring_rise_edges != 3)
      fail($sformatf("first flit not sent for the fourth edge (%0d)", ring_rise_edges + 1));
    finish_command("w16 store through ring reset", 20000);
    if (st_expect.size() != 0)
      fail($sformatf("store stopped by a ring reset with %0d beats left", st_expect.size()));
    st_armed = 1'b0;

    // in a load; the first flit reads STATUS across the crossing
    st_gap_percent = 0;
    ld_gap_percent = 25;
    ld_beats = beats;
    ld_armed = 1'b1;
    threshold = 128 - $urandom_range(10, 100);
    issue("w16 load", command_word(OP_LOAD, 64, 16));
    wait (ld_beats.size() < threshold);
    random_phase();
    pulse_reset(1'b0, 1'b1, RESET_NS);
    ring_tx.push_back(make_flit(NODE, other_node(), KIND_READ, ADDR_STATUS, 20'h0));
    response_valid = 1'b0;
    wait (ring_tx.size() == 0);
    if (ring_rise_edges != 3)
      fail($sformatf("first flit not sent for the fourth edge (%0d)", ring_rise_edges + 1));
    repeat (40) @(negedge ring_clk);
    if (!response_valid || response_kind != KIND_RESPONSE || response_data[19:1] != 19'h0)
      fail($sformatf("STATUS read on the fourth edge after ring reset: seen %0d kind %0d data %h",
                     response_valid, response_kind, response_data));
    finish_command("w16 load through ring reset", 20000);
    if (ld_beats.size() != 0)
      fail($sformatf("load stopped by a ring reset with %0d beats left", ld_beats.size()));
    ld_armed = 1'b0;
    store_beats("w16 store of the load", beats, 64, 16);
  endtask

  // A ring reset with the core idle after a command write and a STATUS read:
  // the next STATUS read must carry the current value and be answered once.
  // Odd rounds add a PIVOT read, so both parities of crossings are met.
  task automatic test_ring_reset_idle();
    logic [255:0] beats [$];
    logic [19:0]  value;
    int           responses;

    watchdog_ns = $realtime + 90000.0;
    background_percent = 0;
    ld_gap_percent = 0;
    st_gap_percent = 0;
    read_beats("tests/cases/singular_in.hex", 64, beats);
    for (int round = 0; round < 6; round++) begin
      load_beats("singular load", beats, 32, 16);
      issue("singular factor", command_word(OP_FACTOR, 32, 16));
      read_register(ADDR_STATUS, value);
      if (value != 20'h1)
        fail($sformatf("STATUS in the factor expected 00001 seen %h", value));
      if (round % 2 == 1)
        read_register(ADDR_PIVOT + 8'(round), value);
      finish_command("singular factor", 20000);
      repeat ($urandom_range(4, 40)) @(negedge ring_clk);
      random_phase();

      // the last two rounds reset the core instead, which clears STATUS
      if (round < 4)
        pulse_reset(1'b0, 1'b1, RESET_NS);
      else begin
        pulse_reset(1'b1, 1'b0, RESET_NS);
        repeat (4) @(negedge ring_clk);
      end
      responses = response_count;
      read_register(ADDR_STATUS, value);
      repeat (40) @(negedge ring_clk);
      if (value != (round < 4 ? 20'h0002e : 20'h0))
        fail($sformatf("STATUS after the reset in round %0d seen %h", round, value));
      if (response_count - responses != 1)
        fail($sformatf("STATUS read after a reset answered %0d times", response_count - responses));
    end
    $display("%s: STATUS read after 4 ring resets and 2 core resets with the core idle, 3 with an odd count of crossings",
             test_name);
    background_percent = 30;
  endtask

  // First flit on the fourth ring_clk edge after ring_rst_n rises, with the
  // release placed from 30 ps after an edge to 100 ps before the next
  task automatic test_first_flit();
    logic [255:0] beats [$];
    logic [19:0]  status;
    logic [19:0]  value;
    logic [39:0]  flit;
    real          phase_ns;
    int           forwarded_before;
    int           kind;

    watchdog_ns = $realtime + 30000.0;
    background_percent = 0;
    read_beats("tests/cases/singular_out.hex", 64, beats);
    beats = beats[0:7];
    for (int step = 0; step < 12; step++) begin
      kind = step % 5;
      read_register(ADDR_STATUS, status);

      // overrun set before the reset, which must clear it
      if (kind == 0) begin
        run_script('{request_cycle(KIND_READ, ADDR_NODE_ID, 20'h0), request_cycle(KIND_READ, ADDR_NODE_ID, 20'h0)});
        read_register(ADDR_RING_STATUS, value);
        if (value[0] != 1'b1)
          fail("RING_STATUS overrun not set before the ring reset");
      end

      phase_ns = (step == 11) ? 9.9 : 0.03 + step * 0.9;
      @(posedge ring_clk);
      #(phase_ns + 0.05);
      ring_rst_n = 1'b0;
      #(RESET_NS);
      ring_rst_n = 1'b1;

      forwarded_before = forwarded;
      response_valid   = 1'b0;
      case (kind)
        0: flit = make_flit(NODE, other_node(), KIND_READ, ADDR_RING_STATUS, 20'h0);
        1: flit = make_flit(NODE, other_node(), KIND_READ, ADDR_NODE_ID, 20'h0);
        2: flit = make_flit(NODE, other_node(), KIND_READ, ADDR_STATUS, 20'h0);
        3: flit = make_flit(other_node(), other_node(), 2'($urandom), 8'($urandom), 20'($urandom));
        default: begin
          flit = make_flit(NODE, other_node(), KIND_WRITE, ADDR_COMMAND, command_word(OP_STORE, 8, 8));
          st_expect     = beats;
          st_armed      = 1'b1;
          st_beat       = 0;
          busy_allowed  = 1'b1;
          command_rises = busy_rises;
        end
      endcase
      ring_tx.push_back(flit);
      wait (ring_tx.size() == 0);
      if (ring_rise_edges != 3)
        fail($sformatf("first flit not sent for the fourth edge (%0d)", ring_rise_edges + 1));
      repeat (30) @(negedge ring_clk);

      case (kind)
        0: if (!response_valid || response_kind != KIND_RESPONSE || response_data != 20'h0)
             fail($sformatf("RING_STATUS read on the fourth edge, release %0.2f ns after an edge: seen %0d %0d %h",
                            phase_ns, response_valid, response_kind, response_data));
        1: if (!response_valid || response_kind != KIND_RESPONSE || response_data != 20'(NODE))
             fail($sformatf("NODE_ID read on the fourth edge, release %0.2f ns after an edge: seen %0d %0d %h",
                            phase_ns, response_valid, response_kind, response_data));
        2: if (!response_valid || response_kind != KIND_RESPONSE || response_data != status)
             fail($sformatf("STATUS read on the fourth edge, release %0.2f ns after an edge: seen %0d %0d %h",
                            phase_ns, response_valid, response_kind, response_data));
        3: if (forwarded != forwarded_before + 1)
             fail($sformatf("through flit on the fourth edge, release %0.2f ns after an edge, not forwarded",
                            phase_ns));
        default: begin
          if (!response_valid || response_kind != KIND_RESPONSE)
            fail($sformatf("COMMAND write on the fourth edge, release %0.2f ns after an edge: seen %0d %0d %h",
                           phase_ns, response_valid, response_kind, response_data));
          finish_command("store from the fourth edge", 2000);
          if (st_expect.size() != 0)
            fail($sformatf("store from the fourth edge left %0d beats", st_expect.size()));
          st_armed = 1'b0;
        end
      endcase
    end
    $display("%s: first flit on the fourth edge after 12 ring resets released 0.03 to 9.9 ns after an edge",
             test_name);
    background_percent = 30;
  endtask

  // Both resets together at the minimum length
  task automatic test_reset_both();
    logic [255:0] beats [$];
    logic [255:0] small_beats [$];
    logic [19:0]  value;
    int           cycles;
    int           threshold;

    watchdog_ns = $realtime + 45000.0;
    background_percent = 25;
    ld_noise = 1'b1;
    read_beats("tests/cases/small_in.hex", 8, small_beats);

    // in a streamed update under back-pressure
    st_gap_percent = 30;
    ld_gap_percent = 20;
    read_beats("tests/cases/schur128_lu.hex", 1024, beats);
    load_beats("schur128 L|U load", beats, 128, 64);
    read_beats("tests/cases/schur128_cin.hex", 512, beats);
    ld_beats = beats;
    ld_armed = 1'b1;
    read_beats("tests/cases/schur128_cout.hex", 512, beats);
    st_expect = beats;
    st_armed  = 1'b1;
    st_beat   = 0;
    threshold = $urandom_range(20, 400);
    issue("schur128", command_word(OP_SCHUR, 128, 32));
    wait (st_beat > threshold);
    random_phase();
    pulse_reset(1'b1, 1'b1, RESET_NS);
    first_access_after_core_reset(small_beats, 8, 8);
    store_beats("small store", small_beats, 8, 8);
    run_schur("schur128", 128, 1'b1, cycles);

    // in a factor
    read_beats("tests/cases/w16_in.hex", 128, beats);
    load_beats("w16 load", beats, 64, 16);
    issue("w16 factor", command_word(OP_FACTOR, 64, 16));
    repeat ($urandom_range(200, 3000)) @(negedge clk);
    random_phase();
    pulse_reset(1'b1, 1'b1, RESET_NS);
    ring_tx.push_back(make_flit(NODE, other_node(), KIND_READ, ADDR_NODE_ID, 20'h0));
    response_valid = 1'b0;
    wait (ring_tx.size() == 0);
    if (ring_rise_edges != 3)
      fail($sformatf("first flit not sent for the fourth edge (%0d)", ring_rise_edges + 1));
    repeat (20) @(negedge ring_clk);
    if (!response_valid || response_data[4:0] != NODE)
      fail("NODE_ID read on the fourth edge after both resets not answered");
    read_register(ADDR_STATUS, value);
    if (value != 20'h0)
      fail($sformatf("STATUS after both resets expected 0 seen %h", value));
    run_panel("w16", 20000);

    // in a load
    ld_beats = beats;
    ld_armed = 1'b1;
    threshold = 128 - $urandom_range(10, 100);
    issue("w16 load", command_word(OP_LOAD, 64, 16));
    wait (ld_beats.size() < threshold);
    random_phase();
    pulse_reset(1'b1, 1'b1, RESET_NS);
    first_access_after_core_reset(beats, 64, 16);
    store_beats("w16 store of the load", beats, 64, 16);
  endtask

  // ---------------------------------------------------------------------------
  // Reset swept across a core-register access
  // ---------------------------------------------------------------------------
  // A COMMAND write (store of 8x8) crosses to the core and back. The reset
  // starts at every clk cycle from the edge that takes the request until
  // after its answer. Outcomes:
  //   core alone  one answer; error 4 or 5 means no command after the reset;
  //               a normal answer means the command ran (whole if it started
  //               after the reset, cut if before)
  //   ring alone  at most one answer; the command runs whole or not at all,
  //               and never starts after the reset
  //   both        as core alone, except that the answer may be lost
  // In every case the next store must then run cleanly.
  logic [255:0] sweep_beats [$];
  int           outcome_whole;
  int           outcome_cut;
  int           outcome_none;
  int           outcome_error [8];
  int           outcome_lost;

  task automatic sweep_point(int kind, real offset_ns);
    bit  core;
    bit  ring;
    int  rises_before;
    int  rises_after_release;
    int  beats_before;
    int  runs;
    real start_ns;
    logic [19:0] value;

    core = (kind != 1);
    ring = (kind != 0);
    ring_idle();
    st_expect    = sweep_beats;
    st_armed     = 1'b1;
    st_beat      = 0;
    busy_allowed = 1'b1;
    rises_before = busy_rises;
    beats_before = st_count;
    response_valid = 1'b0;

    // a negative offset starts the core reset before the request arrives
    if (offset_ns < 0.0) begin
      fork
        pulse_reset(core, ring, RESET_NS);
      join_none
      #(-offset_ns);
      ring_tx.push_back(make_flit(NODE, other_node(), KIND_WRITE, ADDR_COMMAND, command_word(OP_STORE, 8, 8)));
      wait (ring_tx.size() == 0);
      wait (rst_n == 1'b1);
    end else begin
      ring_tx.push_back(make_flit(NODE, other_node(), KIND_WRITE, ADDR_COMMAND, command_word(OP_STORE, 8, 8)));
      wait (ring_tx.size() == 0);
      start_ns = $realtime + RING_HALF;
      #(start_ns + offset_ns - $realtime);
      pulse_reset(core, ring, RESET_NS);
    end
    rises_after_release = busy_rises;

    // a command may only start after the reset when the core reset cut none
    if (core) begin
      st_expect    = sweep_beats;
      st_armed     = 1'b1;
      st_beat      = 0;
      busy_allowed = 1'b1;
    end
    repeat (30) @(negedge ring_clk);
    finish_idle(4000);

    if (core && !ring && !response_valid)
      fail($sformatf("core reset at %0.2f ns: request never answered", offset_ns));
    if (response_valid && response_kind == KIND_ERROR && !(core && (response_data == 4 || response_data == 5)))
      fail($sformatf("reset %0d at %0.2f ns: error %0d", kind, offset_ns, response_data));
    if (busy_rises - rises_before > 1)
      fail($sformatf("reset %0d at %0.2f ns: command ran %0d times", kind, offset_ns, busy_rises - rises_before));
    if (busy_rises > rises_after_release) begin
      if (ring || offset_ns > 0.0)
        fail($sformatf("reset %0d at %0.2f ns: command started after the reset", kind, offset_ns));
      else if (!(response_valid && response_kind == KIND_RESPONSE))
        fail($sformatf("reset %0d at %0.2f ns: command started after the reset, answer kind %0d seen %0d",
                       kind, offset_ns, response_kind, response_valid));
    end
    if (response_valid && response_kind == KIND_RESPONSE && busy_rises == rises_before)
      fail($sformatf("reset %0d at %0.2f ns: answered, but no command ran", kind, offset_ns));
    if (st_armed && st_expect.size() != 0 && st_expect.size() != 8)
      fail($sformatf("reset %0d at %0.2f ns: store cut to %0d beats without a core reset", kind, offset_ns,
                     8 - st_expect.size()));
    if (st_armed && busy_rises > rises_after_release && st_expect.size() != 0)
      fail($sformatf("reset %0d at %0.2f ns: command after the reset left %0d beats", kind, offset_ns,
                     st_expect.size()));

    runs = busy_rises - rises_before;
    if (!response_valid)
      outcome_lost++;
    else if (response_kind == KIND_ERROR)
      outcome_error[response_data[2:0]]++;
    if (runs == 0)
      outcome_none++;
    else if (st_count - beats_before == 8 * runs)
      outcome_whole++;
    else
      outcome_cut++;
    st_armed     = 1'b0;
    busy_allowed = 1'b0;
    st_expect.delete();

    // the next access runs cleanly
    store_beats("store after the sweep point", sweep_beats, 8, 8);
    read_register(ADDR_STATUS, value);
    if (value[8] != 1'b0 || value[0] != 1'b0)
      fail($sformatf("STATUS after the sweep point %h", value));
  endtask

  // Waits until busy is low and the store stream is quiet
  task automatic finish_idle(int limit);
    int start;
    start = core_cycle;
    while (busy === 1'b1 || st_valid === 1'b1) begin
      @(negedge clk);
      if (core_cycle - start > limit) begin
        fail("engine did not settle after the reset");
        $finish;
      end
    end
    repeat (4) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Core reset before the core takes a COMMAND write
  // ---------------------------------------------------------------------------
  // rst_n falls at steps of half a clk cycle from the edge that takes the
  // request to one cycle past the point where busy rose undisturbed. Unless
  // busy rose before the reset, the answer must be error 4 or 5 and no command
  // may run; a command may never start after the reset.
  int take_success;
  int take_error [8];
  int take_started;

  task automatic reset_before_take(real offset_ns);
    int          rises_before;
    int          rises_at_reset;
    int          rises_after_release;
    logic [19:0] value;

    ring_idle();
    st_expect      = sweep_beats;
    st_armed       = 1'b1;
    st_beat        = 0;
    busy_allowed   = 1'b1;
    rises_before   = busy_rises;
    response_valid = 1'b0;
    ring_tx.push_back(make_flit(NODE, other_node(), KIND_WRITE, ADDR_COMMAND, command_word(OP_STORE, 8, 8)));
    wait (ring_tx.size() == 0);
    #(RING_HALF + offset_ns);
    fork
      pulse_reset(1'b1, 1'b0, RESET_NS);
    join_none
    @(posedge clk);
    rises_at_reset = busy_rises;
    wait (rst_n == 1'b1);
    rises_after_release = busy_rises;
    st_expect    = sweep_beats;
    st_armed     = 1'b1;
    st_beat      = 0;
    busy_allowed = 1'b1;
    repeat (30) @(negedge ring_clk);
    finish_idle(4000);

    if (!response_valid)
      fail($sformatf("reset %0.2f ns after the request: no answer", offset_ns));
    else if (response_kind == KIND_ERROR && response_data != 20'd4 && response_data != 20'd5)
      fail($sformatf("reset %0.2f ns after the request: error %0d", offset_ns, response_data));
    else if (response_kind == KIND_RESPONSE && rises_at_reset == rises_before)
      fail($sformatf("reset %0.2f ns after the request: answered with success, but busy never rose", offset_ns));
    if (busy_rises != rises_after_release)
      fail($sformatf("reset %0.2f ns after the request: a command started after the reset", offset_ns));

    if (response_valid && response_kind == KIND_RESPONSE)
      take_success++;
    else if (response_valid)
      take_error[response_data[2:0]]++;
    if (rises_at_reset != rises_before)
      take_started++;
    st_armed     = 1'b0;
    busy_allowed = 1'b0;
    st_expect.delete();

    store_beats("store after the reset", sweep_beats, 8, 8);
    read_register(ADDR_STATUS, value);
    if (value != 20'h0)
      fail($sformatf("STATUS after a reset %0.2f ns into a COMMAND write: %h", offset_ns, value));
  endtask

  task automatic test_reset_before_take();
    real take_ns;
    real span_ns;
    int  points;

    read_beats("tests/cases/small_in.hex", 8, sweep_beats);
    load_beats("small load", sweep_beats, 8, 8);

    // undisturbed: from the edge that takes the request to busy
    span_ns = 0.0;
    for (int i = 0; i < 3; i++) begin
      ring_idle();
      st_expect    = sweep_beats;
      st_armed     = 1'b1;
      st_beat      = 0;
      busy_allowed = 1'b1;
      command_rises = busy_rises;
      ring_tx.push_back(make_flit(NODE, other_node(), KIND_WRITE, ADDR_COMMAND, command_word(OP_STORE, 8, 8)));
      wait (ring_tx.size() == 0);
      take_ns = $realtime + RING_HALF;
      wait (busy_rises != command_rises);
      if (busy_rise_ns - take_ns > span_ns)
        span_ns = busy_rise_ns - take_ns;
      finish_command("store for the span", 2000);
      st_armed = 1'b0;
      repeat ($urandom_range(1, 7)) @(negedge clk);
    end

    take_success = 0;
    take_started = 0;
    for (int i = 0; i < 8; i++)
      take_error[i] = 0;
    points = int'((span_ns + period_ns) / (period_ns / 2.0)) + 1;
    watchdog_ns = $realtime + points * 2000.0 + 10000.0;
    for (int i = 0; i < points; i++)
      reset_before_take(0.05 + i * period_ns / 2.0);
    $display("%s: busy rose %0.2f ns after the request edge; %0d reset points before it: success %0d, error 4 %0d, error 5 %0d, busy rose first %0d",
             test_name, span_ns, points, take_success, take_error[4], take_error[5], take_started);
  endtask

  task automatic test_reset_sweep(int kind);
    real span_ns;
    real step_ns;
    int  points;
    int  first;
    watchdog_ns = $realtime + 10000.0;
    outcome_whole = 0;
    outcome_cut   = 0;
    outcome_none  = 0;
    outcome_lost  = 0;
    for (int i = 0; i < 8; i++)
      outcome_error[i] = 0;
    read_beats("tests/cases/small_in.hex", 8, sweep_beats);
    load_beats("small load", sweep_beats, 8, 8);

    // one undisturbed access gives the span to sweep
    store_beats("store for the span", sweep_beats, 8, 8);
    span_ns = (reply_cycles + 2) * 2.0 * RING_HALF;
    $display("%s: COMMAND write answered after %0d ring cycles", test_name, reply_cycles);

    // the core reset also starts up to 60 ns before the request arrives
    step_ns = period_ns;
    first   = (kind == 0) ? -int'(60.0 / step_ns) : 0;
    points  = int'(span_ns / step_ns) + 1;
    watchdog_ns = $realtime + (points - first) * 1000.0 + 10000.0;
    for (int i = first; i < points; i++)
      sweep_point(kind, 0.31 + i * step_ns + 0.013 * ((i + 70) % 7));
    $display("%s: %0d reset points from %0.1f ns to %0.1f ns", test_name, points - first, first * step_ns, span_ns);
    $display("%s: command whole %0d, cut %0d, not run %0d; answers lost %0d, error 4 %0d, error 5 %0d",
             test_name, outcome_whole, outcome_cut, outcome_none, outcome_lost, outcome_error[4], outcome_error[5]);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  initial begin
    int seed;

    error_count        = 0;
    clk_stopped        = 1'b0;
    rst_n              = 1'b0;
    ring_rst_n         = 1'b0;
    ring_node_id       = NODE;
    scan_en            = 1'b0;
    test_mode          = 1'b0;
    scan_in            = '0;
    ld_armed           = 1'b0;
    ld_noise           = 1'b0;
    ld_gap_percent     = 0;
    ld_count           = 0;
    ld_taken           = 0;
    ld_hold_base       = 0;
    ld_hold_span       = 0;
    ld_hold_left       = 0;
    last_ld_cycle      = 0;
    st_armed           = 1'b0;
    st_gap_percent     = 0;
    st_count           = 0;
    st_beat            = 0;
    last_st_cycle      = 0;
    busy_allowed       = 1'b0;
    busy_cycles        = 0;
    busy_rises         = 0;
    busy_falls         = 0;
    fall_cycle         = 0;
    core_cycle         = 0;
    core_low_edges     = 0;
    core_monitor       = 1'b0;
    previous_busy      = 1'b0;
    previous_stall     = 1'b0;
    previous_st_data   = '0;
    first_ld_after_reset = 1'b0;
    st_stall_left      = 0;
    busy_rise_ns       = 0.0;
    background_percent = 0;
    ring_low_edges     = 0;
    ring_rise_edges    = 0;
    ring_cycle         = 0;
    ring_monitor       = 1'b0;
    previous_presented = 1'b0;
    previous_flit      = '0;
    outstanding        = 1'b0;
    outstanding_source = '0;
    outstanding_address = '0;
    response_valid     = 1'b0;
    response_kind      = '0;
    response_data      = '0;
    response_cycle     = 0;
    dropped_requests   = 0;
    lost_requests      = 0;
    forwarded          = 0;
    script_popped      = 0;
    script_first_cycle = 0;
    poll_left          = 0;
    poll_flit          = '0;
    response_count     = 0;
    command_rises      = 0;
    reply_seen         = 1'b0;
    reply_kind         = '0;
    reply_data         = '0;
    reply_cycles       = 0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    // power-up: both resets held while the clocks run; outputs are judged
    // once the resets have acted
    #100.0;
    core_monitor = 1'b1;
    ring_monitor = 1'b1;
    #40.0;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);

    case (test_name)
      "workload":    test_workload();
      "stalls":      test_stalls();
      "schur_bp":    test_schur_backpressure();
      "full":        test_full();
      "panels":      test_panels();
      "ring":        begin
                       test_ring();
                       test_ring_meet();
                     end
      "reset_core":  test_reset_core();
      "reset_ring":  begin
                       test_reset_ring();
                       test_ring_reset_idle();
                       test_first_flit();
                     end
      "reset_both":  test_reset_both();
      "sweep_core":  begin
                       test_reset_sweep(0);
                       test_reset_before_take();
                     end
      "sweep_ring":  test_reset_sweep(1);
      "sweep_both":  test_reset_sweep(2);
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    // nothing may be left over
    repeat (8) @(negedge ring_clk);
    if (outstanding || ld_beats.size() != 0 || st_expect.size() != 0)
      fail("requests or beats left at the end");
    $display("%s: %0d load beats taken, %0d store beats checked, %0d flits forwarded, %0d requests lost to ring reset",
             test_name, ld_count, st_count, forwarded, lost_requests);

    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  end

endmodule
