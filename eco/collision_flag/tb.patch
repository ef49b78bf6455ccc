--- a/tb/lu_engine_tb.sv
+++ b/tb/lu_engine_tb.sv
@@ -275,6 +275,8 @@
   bit          outstanding;
   logic [4:0]  outstanding_source;
   logic [7:0]  outstanding_address;
+  bit          outstanding_command;
+  bit          outstanding_core_reset;
   bit          response_valid;
   logic [1:0]  response_kind;
   logic [19:0] response_data;
@@ -291,6 +293,14 @@
   int          response_cycles [$];
   logic [39:0] response_flits [$];
 
+  // collided model, from the answers to COMMAND writes and the resets
+  bit          collided;
+  bit          collided_unknown;
+  bit          collided_stale;
+  int          collided_settle;
+  bit          status_collided;
+  bit          status_collided_free;
+
   function automatic logic [4:0] other_node();
     logic [4:0] id;
     id = 5'($urandom);
@@ -304,6 +314,20 @@
     return {destination, source, kind, address, data};
   endfunction
 
+  // An accepted COMMAND write clears the flag and error 2 sets it. Error 2
+  // with a core reset since the take, or a time-out, leaves the flag unknown
+  // until the next answered COMMAND write or core reset.
+  function automatic void collided_answer(logic [1:0] kind, logic [19:0] data);
+    if (kind == KIND_RESPONSE) begin
+      collided         = 1'b0;
+      collided_unknown = 1'b0;
+    end else if (data == 20'd2 && !outstanding_core_reset) begin
+      collided         = 1'b1;
+      collided_unknown = 1'b0;
+    end else if (data == 20'd2 || data == 20'd5)
+      collided_unknown = 1'b1;
+  endfunction
+
   initial begin : ring_side
     bit          presented;
     logic [39:0] flit;
@@ -352,10 +376,28 @@
       end
       window = ring_low_edges >= 2 || (ring_rst_n && ring_rise_edges <= 3);
 
+      // A core reset clears the flag. After either reset the ring copy may
+      // hold its old value or 0 for a few cycles, so a RING_STATUS read taken
+      // within 8 cycles of a release is not checked at bit 1 unless the flag
+      // was clear throughout.
+      if (!rst_n) begin
+        collided_stale   = collided_stale || collided || collided_unknown;
+        collided         = 1'b0;
+        collided_unknown = 1'b0;
+        if (outstanding)
+          outstanding_core_reset = 1'b1;
+      end
+      if (!rst_n || !ring_rst_n)
+        collided_settle = ring_cycle + 8;
+      else if (ring_cycle >= collided_settle)
+        collided_stale = 1'b0;
+
       // a ring reset loses the request in hand and every flit in flight
       if (ring_low_edges >= 2) begin
         if (outstanding)
           lost_requests++;
+        if (outstanding && outstanding_command)
+          collided_unknown = 1'b1;
         outstanding = 1'b0;
         ring_tx.delete();
         ring_script.delete();
@@ -386,6 +428,8 @@
             response_count++;
             response_cycles.push_back(ring_cycle);
             response_flits.push_back(ring_out_data);
+            if (outstanding_command)
+              collided_answer(ring_out_data[29:28], ring_out_data[19:0]);
           end
           outstanding = 1'b0;
         end
@@ -396,9 +440,16 @@
         if (outstanding)
           dropped_requests++;
         else begin
-          outstanding         = 1'b1;
-          outstanding_source  = flit[34:30];
-          outstanding_address = flit[27:20];
+          outstanding            = 1'b1;
+          outstanding_source     = flit[34:30];
+          outstanding_address    = flit[27:20];
+          outstanding_command    = (flit[29:28] == KIND_WRITE && flit[27:20] == ADDR_COMMAND);
+          outstanding_core_reset = !rst_n;
+          if (flit[27:20] == ADDR_RING_STATUS) begin
+            status_collided      = collided;
+            status_collided_free = collided_unknown ||
+                                   (ring_cycle < collided_settle && (collided || collided_stale));
+          end
         end
       end
       previous_presented = presented && ring_rst_n;
@@ -455,6 +506,17 @@
                      reply_kind, reply_data));
   endtask
 
+  // Bit 1 of the last RING_STATUS read against the collided model
+  task automatic check_collided(string what, logic [19:0] value);
+    if (!status_collided_free && value[1] !== status_collided)
+      fail($sformatf("%s: RING_STATUS[1] read %b, the COMMAND answers give %b", what, value[1],
+                     status_collided));
+  endtask
+
+  function automatic logic [19:0] ring_status_word(bit overrun, logic [19:0] seen);
+    return {18'h0, status_collided_free ? seen[1] : status_collided, overrun};
+  endfunction
+
   task automatic read_register(logic [7:0] address, output logic [19:0] value);
     ring_send(KIND_READ, address, 20'h0);
     if (!reply_seen || reply_kind != KIND_RESPONSE)
@@ -947,6 +1009,7 @@
     read_register(ADDR_RING_STATUS, value);
     if (value[0] != 1'b1)
       fail($sformatf("%s: RING_STATUS overrun not set", what));
+    check_collided(what, value);
     ring_send(KIND_WRITE, ADDR_RING_STATUS, 20'h1);
     expect_reply("RING_STATUS write 1", KIND_RESPONSE, 20'h0);
   endtask
@@ -986,7 +1049,7 @@
     run_script('{request_cycle(KIND_READ, ADDR_NODE_ID, 20'h0), quiet_cycle(),
                  request_cycle(KIND_READ, ADDR_RING_STATUS, 20'h0)});
     expect_answers("second request after the answer's edge", '{2, 4});
-    expect_answer_data("RING_STATUS read", 1, KIND_RESPONSE, 20'h0);
+    expect_answer_data("RING_STATUS read", 1, KIND_RESPONSE, ring_status_word(1'b0, response_flits[1][19:0]));
 
     run_script('{request_cycle(KIND_READ, ADDR_NODE_ID, 20'h0), through_cycle(),
                  request_cycle(KIND_READ, ADDR_RING_STATUS, 20'h0),
@@ -1071,6 +1134,7 @@
     read_register(ADDR_RING_STATUS, value);
     if (value[0] != 1'b0)
       fail("RING_STATUS overrun set by a polling host");
+    check_collided("RING_STATUS after polling hosts", value);
     $display("%s: own answers met by through flits, dropped requests and polling hosts checked", test_name);
     background_percent = 30;
   endtask
@@ -1093,6 +1157,7 @@
     read_register(ADDR_RING_STATUS, value);
     if (value[0] != 1'b0)
       fail("RING_STATUS overrun set after reset");
+    check_collided("RING_STATUS after reset", value);
     read_register(ADDR_STATUS, value);
     if (value != 20'h0)
       fail($sformatf("STATUS after reset expected 0 seen %h", value));
@@ -1159,16 +1224,19 @@
     read_register(ADDR_RING_STATUS, value);
     if (value[0] != 1'b1)
       fail("RING_STATUS overrun not set");
+    check_collided("RING_STATUS with overrun set", value);
     ring_send(KIND_WRITE, ADDR_RING_STATUS, 20'h0);
     expect_reply("RING_STATUS write 0", KIND_RESPONSE, 20'h0);
     read_register(ADDR_RING_STATUS, value);
     if (value[0] != 1'b1)
       fail("RING_STATUS overrun cleared by writing 0");
+    check_collided("RING_STATUS after writing 0", value);
     ring_send(KIND_WRITE, ADDR_RING_STATUS, 20'h1);
     expect_reply("RING_STATUS write 1", KIND_RESPONSE, 20'h0);
     read_register(ADDR_RING_STATUS, value);
     if (value[0] != 1'b0)
       fail("RING_STATUS overrun not cleared by writing 1");
+    check_collided("RING_STATUS after writing 1", value);
 
     // forwarding has priority: the answer waits for a free cycle
     forwarded_before = forwarded;
@@ -1210,6 +1278,155 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Collision flag in RING_STATUS[1]
+  // ---------------------------------------------------------------------------
+  // RING_STATUS must read exactly {collided, overrun}; item names the check
+  task automatic expect_ring_status(string item, string after, logic [1:0] expected);
+    logic [19:0] value;
+    read_register(ADDR_RING_STATUS, value);
+    if (value !== {18'h0, expected})
+      fail($sformatf("%s: RING_STATUS after %s expected %05h, seen %05h", item, after, {18'h0, expected},
+                     value));
+  endtask
+
+  // Two requests on adjacent edges: the second is dropped and sets overrun
+  task automatic set_overrun(string item);
+    int dropped_before;
+    dropped_before = dropped_requests;
+    run_script('{request_cycle(KIND_READ, ADDR_NODE_ID, 20'h0), request_cycle(KIND_READ, ADDR_NODE_ID, 20'h0)});
+    if (dropped_requests != dropped_before + 1)
+      fail($sformatf("%s: back-to-back requests dropped %0d", item, dropped_requests - dropped_before));
+  endtask
+
+  // A load of small_in with its beats held back keeps busy high until
+  // release_load offers them
+  task automatic hold_load(string item, logic [255:0] beats [$]);
+    ld_beats = beats;
+    ld_armed = 1'b0;
+    issue({item, ": load held open"}, command_word(OP_LOAD, 8, 8));
+  endtask
+
+  task automatic release_load(string item);
+    ld_armed = 1'b1;
+    finish_command({item, ": held load"}, 2000);
+    if (ld_beats.size() != 0)
+      fail($sformatf("%s: held load ended with %0d beats not taken", item, ld_beats.size()));
+    ld_armed = 1'b0;
+  endtask
+
+  task automatic collide(string item);
+    ring_send(KIND_WRITE, ADDR_COMMAND, command_word(OP_STORE, 8, 8));
+    expect_reply({item, ": COMMAND write while busy"}, KIND_ERROR, 20'd2);
+  endtask
+
+  task automatic test_collided_reset();
+    expect_ring_status("collided_reset", "power-up", 2'b00);
+  endtask
+
+  task automatic test_collided();
+    logic [255:0] beats [$];
+    logic [19:0]  value;
+
+    watchdog_ns = $realtime + 30000.0;
+    background_percent = 30;
+    ld_noise       = 1'b0;
+    ld_gap_percent = 0;
+    st_gap_percent = 0;
+    read_beats("tests/cases/small_in.hex", 8, beats);
+
+    // error 2 sets bit 1 beside a set overrun
+    hold_load("collided_set", beats);
+    set_overrun("collided_set");
+    expect_ring_status("collided_set", "the overrun", 2'b01);
+    collide("collided_set");
+    expect_ring_status("collided_set", "error 2", 2'b11);
+
+    // other requests while the load waits
+    read_register(ADDR_STATUS, value);
+    if (value[0] != 1'b1)
+      fail($sformatf("collided_held: STATUS %05h during the held load", value));
+    expect_ring_status("collided_held", "a STATUS read", 2'b11);
+    read_register(ADDR_PIVOT + 8'd7, value);
+    expect_ring_status("collided_held", "a PIVOT read", 2'b11);
+    read_register(ADDR_COMMAND, value);
+    expect_ring_status("collided_held", "a COMMAND read", 2'b11);
+    ring_send(KIND_READ, 8'h9a, 20'h0);
+    expect_reply("collided_held: read of unmapped 9a", KIND_ERROR, 20'd1);
+    ring_send(KIND_WRITE, 8'h9a, 20'hfffff);
+    expect_reply("collided_held: write of unmapped 9a", KIND_ERROR, 20'd1);
+    expect_ring_status("collided_held", "unmapped accesses", 2'b11);
+    ring_send(KIND_WRITE, ADDR_RING_STATUS, 20'hfffff);
+    expect_reply("collided_held: RING_STATUS write of ones", KIND_RESPONSE, 20'h0);
+    expect_ring_status("collided_held", "a RING_STATUS write of ones", 2'b10);
+    collide("collided_held");
+    expect_ring_status("collided_held", "a second error 2", 2'b10);
+
+    // the load ends; error 3 keeps the flag and an accepted write clears it
+    release_load("collided_clear");
+    expect_ring_status("collided_clear", "the end of the command", 2'b10);
+    ring_send(KIND_WRITE, ADDR_COMMAND, command_word(OP_FACTOR, 8, 16));
+    expect_reply("collided_clear: factor 8x16", KIND_ERROR, 20'd3);
+    expect_ring_status("collided_clear", "error 3", 2'b10);
+    st_expect = beats;
+    st_armed  = 1'b1;
+    st_beat   = 0;
+    issue("collided_clear: store", command_word(OP_STORE, 8, 8));
+    expect_ring_status("collided_clear", "an accepted COMMAND write", 2'b00);
+    finish_command("collided_clear: store", 2000);
+    if (st_expect.size() != 0)
+      fail($sformatf("collided_clear: store ended with %0d beats left", st_expect.size()));
+    st_armed = 1'b0;
+    ring_send(KIND_WRITE, ADDR_RING_STATUS, 20'hfffff);
+    expect_reply("collided_clear: RING_STATUS write of ones", KIND_RESPONSE, 20'h0);
+    expect_ring_status("collided_clear", "a write of ones with the flag clear", 2'b00);
+
+    // core reset: the flag clears and the overrun stays
+    hold_load("collided_core_reset", beats);
+    collide("collided_core_reset");
+    set_overrun("collided_core_reset");
+    expect_ring_status("collided_core_reset", "error 2 and the overrun", 2'b11);
+    random_phase();
+    pulse_reset(1'b1, 1'b0, RESET_NS);
+    repeat (8) @(negedge ring_clk);
+    expect_ring_status("collided_core_reset", "the core reset", 2'b01);
+    ring_send(KIND_WRITE, ADDR_RING_STATUS, 20'h1);
+    expect_reply("collided_core_reset: RING_STATUS write 1", KIND_RESPONSE, 20'h0);
+
+    // Ring reset: the ring copy and the overrun clear, the core keeps its
+    // flag. A read on the fourth edge may still see the copy refilling, so
+    // only its overrun bit is checked.
+    hold_load("collided_ring_reset", beats);
+    collide("collided_ring_reset");
+    expect_ring_status("collided_ring_reset", "error 2", 2'b10);
+    set_overrun("collided_ring_reset");
+    expect_ring_status("collided_ring_reset", "the overrun", 2'b11);
+    random_phase();
+    pulse_reset(1'b0, 1'b1, RESET_NS);
+    response_valid = 1'b0;
+    ring_tx.push_back(make_flit(NODE, other_node(), KIND_READ, ADDR_RING_STATUS, 20'h0));
+    wait (ring_tx.size() == 0);
+    repeat (20) @(negedge ring_clk);
+    if (!response_valid || response_kind != KIND_RESPONSE || response_data[19:2] != 18'h0 ||
+        response_data[0] != 1'b0)
+      fail($sformatf("collided_ring_reset: RING_STATUS read on the fourth edge: seen %0d kind %0d data %05h",
+                     response_valid, response_kind, response_data));
+    else
+      $display("%s: RING_STATUS on the fourth edge after a ring reset with the flag set: %05h", test_name,
+               response_data);
+    expect_ring_status("collided_ring_reset", "the ring reset", 2'b10);
+    release_load("collided_ring_reset");
+    st_expect = beats;
+    st_armed  = 1'b1;
+    st_beat   = 0;
+    issue("collided_ring_reset: store", command_word(OP_STORE, 8, 8));
+    finish_command("collided_ring_reset: store", 2000);
+    st_armed = 1'b0;
+    expect_ring_status("collided_ring_reset", "an accepted COMMAND write", 2'b00);
+    $display("%s: collided items checked", test_name);
+    background_percent = 30;
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Resets in mid-traffic
   // ---------------------------------------------------------------------------
   // Core reset alone: in a factor, in a load, in a store and in a streamed
@@ -1343,6 +1560,7 @@
     read_register(ADDR_RING_STATUS, value);
     if (value[0] != 1'b1)
       fail("RING_STATUS overrun not set");
+    check_collided("RING_STATUS before the ring reset", value);
     ring_tx.push_back(make_flit(NODE, other_node(), KIND_READ, ADDR_STATUS, 20'h0));
     wait (ring_tx.size() == 0);
     random_phase();
@@ -1357,6 +1575,8 @@
     repeat (40) @(negedge ring_clk);
     if (!response_valid || response_kind != KIND_RESPONSE || response_data[0] != 1'b0)
       fail("RING_STATUS read on the fourth edge after ring reset not answered with 0");
+    else
+      check_collided("RING_STATUS read on the fourth edge after ring reset", response_data);
     finish_command("w16 factor through ring reset", 20000);
     read_beats("tests/cases/w16_out.hex", 128, out_beats);
     store_beats("w16 store", out_beats, 64, 16);
@@ -1478,6 +1698,7 @@
         read_register(ADDR_RING_STATUS, value);
         if (value[0] != 1'b1)
           fail("RING_STATUS overrun not set before the ring reset");
+        check_collided("RING_STATUS before the ring reset", value);
       end
 
       phase_ns = (step == 11) ? 9.9 : 0.03 + step * 0.9;
@@ -1510,7 +1731,8 @@
       repeat (30) @(negedge ring_clk);
 
       case (kind)
-        0: if (!response_valid || response_kind != KIND_RESPONSE || response_data != 20'h0)
+        0: if (!response_valid || response_kind != KIND_RESPONSE ||
+               response_data != ring_status_word(1'b0, response_data))
              fail($sformatf("RING_STATUS read on the fourth edge, release %0.2f ns after an edge: seen %0d %0d %h",
                             phase_ns, response_valid, response_kind, response_data));
         1: if (!response_valid || response_kind != KIND_RESPONSE || response_data != 20'(NODE))
@@ -1921,6 +2143,8 @@
     outstanding        = 1'b0;
     outstanding_source = '0;
     outstanding_address = '0;
+    outstanding_command = 1'b0;
+    outstanding_core_reset = 1'b0;
     response_valid     = 1'b0;
     response_kind      = '0;
     response_data      = '0;
@@ -1938,6 +2162,12 @@
     reply_kind         = '0;
     reply_data         = '0;
     reply_cycles       = 0;
+    collided           = 1'b0;
+    collided_unknown   = 1'b0;
+    collided_stale     = 1'b0;
+    collided_settle    = 0;
+    status_collided    = 1'b0;
+    status_collided_free = 1'b0;
     if ($value$plusargs("seed=%d", seed))
       void'($urandom(seed));
     if (!$value$plusargs("test=%s", test_name))
@@ -1960,8 +2190,10 @@
       "full":        test_full();
       "panels":      test_panels();
       "ring":        begin
+                       test_collided_reset();
                        test_ring();
                        test_ring_meet();
+                       test_collided();
                      end
       "reset_core":  test_reset_core();
       "reset_ring":  begin
