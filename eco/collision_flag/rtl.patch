diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst	2026-12-25 21:10:05.363607487 +0000
+++ b/doc/interface.rst	2026-12-25 21:10:23.930041416 +0000
@@ -170,7 +170,8 @@
    Address      Name             Access      Domain   Content
    ===========  ===============  ==========  =======  ===========================================
    0x00         ``NODE_ID``      R           ring     [4:0] ``ring_node_id``
-   0x01         ``RING_STATUS``  R, W1C      ring     [0] overrun, sticky, cleared by writing 1
+   0x01         ``RING_STATUS``  R, W1C      ring     [0] overrun, sticky, cleared by writing 1,
+                                                          [1] collided, read only
    0x10         ``COMMAND``      W, R        core     command word, reads return the last written
    0x11         ``STATUS``       R           core     engine status
    0x40 + k     ``PIVOT[k]``     R           core     [7:0] pivot row of column k, k = 0 to 63
@@ -178,13 +179,20 @@
 
 Any other address is decoded in the ring domain and answered with
 error 1. A write to a read-only register is answered with error 1 and
-changes nothing. The fields of ``COMMAND`` and ``STATUS`` are given below.
+changes nothing. The fields of ``RING_STATUS``, ``COMMAND`` and ``STATUS``
+are given below.
 
-.. table:: COMMAND and STATUS fields
+.. table:: RING_STATUS, COMMAND and STATUS fields
 
    ===========  =====  ===================================================================
    Register     Bits   Field
    ===========  =====  ===================================================================
+   RING_STATUS  0      overrun, set by a request dropped while the node is busy
+   RING_STATUS  1      collided, set when the core answers a ``COMMAND`` write with
+                       error 2 and cleared when it accepts one, 0 after a core reset;
+                       it reaches the ring through a two-stage synchronizer that
+                       ``ring_rst_n`` clears, so a read sees a change two ``ring_clk``
+                       edges after it
    COMMAND      1:0    opcode (0 load, 1 factor, 2 store, 3 Schur update)
    COMMAND      6:2    rows, R/8 - 1 for R = 8 to 256
    COMMAND      8:7    width (0 for 8, 1 for 16, 2 for 32, 3 for 64), ignored by Schur
diff -ruN a/rtl/lu_engine.sv b/rtl/lu_engine.sv
--- a/rtl/lu_engine.sv	2026-12-25 21:10:05.356755970 +0000
+++ b/rtl/lu_engine.sv	2026-12-25 21:10:12.492120131 +0000
@@ -61,6 +61,17 @@
   assign rst      = !core_reset_release;
   assign ring_rst = !ring_reset_release;
 
+  // Collision flag into the ring domain, cleared with the ring
+  logic collided;
+  logic collided_ring;
+
+  lu_sync u_sync_collided (
+    .clk      (ring_clk),
+    .clear_n  (ring_rst_n),
+    .data_in  (collided),
+    .data_out (collided_ring)
+  );
+
   // One register stage a tile row. The rows' registers are equal, so they
   // are kept, or synthesis merges them into one flop that drives every tile.
   logic [TILE_ROWS-1:0] tile_rst_q;
@@ -104,6 +115,7 @@
     .ring_out_valid       (ring_out_valid),
     .ring_out_data        (ring_out_data),
     .ring_node_id         (ring_node_id),
+    .collided             (collided_ring),
     .node_request_valid   (node_request_valid),
     .node_request_write   (node_request_write),
     .node_request_address (node_request_address),
@@ -239,6 +251,7 @@
     .core_response_error  (core_response_error),
     .core_response_data   (core_response_data),
     .busy                 (busy),
+    .collided             (collided),
     .load_enable          (load_enable),
     .load_beats           (load_beats),
     .load_valid           (load_valid),
diff -ruN a/rtl/lu_ring.sv b/rtl/lu_ring.sv
--- a/rtl/lu_ring.sv	2026-12-25 21:10:05.357211805 +0000
+++ b/rtl/lu_ring.sv	2026-12-25 21:10:12.492332800 +0000
@@ -12,6 +12,7 @@
   output logic        ring_out_valid,
   output logic [39:0] ring_out_data,
   input  logic [4:0]  ring_node_id,
+  input  logic        collided,
 
   output logic        node_request_valid,
   output logic        node_request_write,
@@ -204,11 +205,23 @@
     end
   end
 
+  // RING_STATUS[1] joins a read of RING_STATUS between the slot and
+  // ring_out, so that slot_q keeps its next state. While the slot holds a
+  // response, only that read and a write to RING_STATUS have kind 2,
+  // address bit 0 set, bits 4 and 6 clear, and the request registers
+  // hold their request.
+  logic        status_read;
+  logic [39:0] slot_word;
+
+  assign status_read = !slot_q[28] && request_address_q[0] && !request_address_q[4] && !request_address_q[6]
+                       && !request_write_q;
+  assign slot_word   = {slot_q[39:2], slot_q[1] || (status_read && collided), slot_q[0]};
+
   always_ff @(posedge ring_clk) begin
     if (forward) begin
       out_data_q <= ring_in_data;
     end else if (slot_valid_q) begin
-      out_data_q <= slot_q;
+      out_data_q <= slot_word;
     end
   end
 
diff -ruN a/rtl/lu_sequencer.sv b/rtl/lu_sequencer.sv
--- a/rtl/lu_sequencer.sv	2026-12-25 21:10:05.357341819 +0000
+++ b/rtl/lu_sequencer.sv	2026-12-25 21:10:12.491820770 +0000
@@ -16,6 +16,7 @@
   output logic [2:0]  core_response_error,
   output logic [19:0] core_response_data,
   output logic        busy,
+  output logic        collided,
 
   // Streams
   output logic        load_enable,
@@ -217,6 +218,24 @@
   assign core_response_error = response_error_q;
   assign core_response_data  = response_data_q;
 
+  // Collision flag
+  // It follows the response registers, since their names survive in the
+  // released netlist. A write answered without error can only be an
+  // accepted COMMAND write, because other core addresses reject writes.
+  logic collided_q;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      collided_q <= 1'b0;
+    end else if (response_valid_q && (response_error_q == ERROR_BUSY)) begin
+      collided_q <= 1'b1;
+    end else if (response_valid_q && core_request_write && (response_error_q == ERROR_NONE)) begin
+      collided_q <= 1'b0;
+    end
+  end
+
+  assign collided = collided_q;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       command_q  <= 9'd0;
