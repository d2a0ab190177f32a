diff -ruN a/rtl/cuesta_ahb_slave.sv b/rtl/cuesta_ahb_slave.sv
--- a/rtl/cuesta_ahb_slave.sv
+++ b/rtl/cuesta_ahb_slave.sv
@@ -28,7 +28,8 @@
   output logic        clear_req_toggle,
   input  logic        clear_ack_toggle,
   input  logic [31:0] cw_count_gray,
-  input  logic        saturated
+  input  logic        saturated,
+  input  logic        uncorrectable
 );
 
   localparam logic [2:0] REG_MODE = 3'd0;
@@ -58,6 +59,7 @@
   logic        clear_ack_seen;
   logic        source_seen;
   logic        saturated_seen;
+  logic        uncorrectable_seen;
   logic [31:0] cw_gray_seen;
   logic [31:0] cw_binary;
   logic [31:0] cw_binary_q;
@@ -111,6 +113,13 @@
     .q     (saturated_seen)
   );
 
+  cuesta_sync #(.STAGES(2)) u_uncorrectable_sync (
+    .clk   (clk),
+    .rst_n (core_rst_n),
+    .d     (uncorrectable),
+    .q     (uncorrectable_seen)
+  );
+
   for (genvar i = 0; i < 32; i++) begin : g_cw_sync
     cuesta_sync #(.STAGES(2)) u_sync (
       .clk   (clk),
@@ -164,7 +173,8 @@
       REG_MODE: reg_read_value = {31'd0, mode_view};
       REG_CODE: reg_read_value = {31'd0, code_view};
       REG_CLEAR: reg_read_value = {31'd0, clearing_view};
-      REG_STATUS: reg_read_value = {28'd0, saturated_seen && !test_mode, source_seen, clearing_view, !core_rst_n};
+      REG_STATUS: reg_read_value = {27'd0, uncorrectable_seen && !test_mode, saturated_seen && !test_mode, source_seen,
+                                    clearing_view, !core_rst_n};
       default: reg_read_value = clearing_view ? 32'd0 : cw_binary_q;
     endcase
   end
diff -ruN a/rtl/cuesta_bin_engine.sv b/rtl/cuesta_bin_engine.sv
--- a/rtl/cuesta_bin_engine.sv
+++ b/rtl/cuesta_bin_engine.sv
@@ -23,7 +23,8 @@
   input  logic        clear_req_toggle,
   output logic        clear_ack_toggle,
   output logic [31:0] cw_count_gray,
-  output logic        saturated
+  output logic        saturated,
+  output logic        uncorrectable
 );
 
   localparam int BANKS = 8;
@@ -257,6 +258,21 @@
     end
   end
 
+  // Keep an uncorrectable codeword until the next zeroing
+  // The decoder presents an uncorrectable codeword as one update of counter 16, the uncorrectable counter of its bin,
+  // and no other update uses that counter. The flag is set while that update is offered, so a lost counter update
+  // sets it too. Zeroing starts only once the decoder is idle and no update is offered, so every uncorrectable
+  // codeword ahead of a clear is seen before it and cleared by it, as the saturation flag is.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      uncorrectable <= 1'b0;
+    end else if (zeroing) begin
+      uncorrectable <= 1'b0;
+    end else if (upd_valid && (upd_counter == 5'd16)) begin
+      uncorrectable <= 1'b1;
+    end
+  end
+
   // Count codewords as their last update is written
   assign cw_increment = |bank_last_written;
   assign cw_count_next = cw_count + 32'd1;
diff -ruN a/rtl/cuesta_jta.sv b/rtl/cuesta_jta.sv
--- a/rtl/cuesta_jta.sv
+++ b/rtl/cuesta_jta.sv
@@ -83,6 +83,7 @@
   logic        clear_ack_toggle;
   logic [31:0] cw_count_gray;
   logic        saturated;
+  logic        uncorrectable;
 
   // Scan chain ends, reconnected by scan stitching
   logic [7:0] scan_tail;
@@ -168,7 +169,8 @@
     .clear_req_toggle(clear_req_toggle),
     .clear_ack_toggle(clear_ack_toggle),
     .cw_count_gray   (cw_count_gray),
-    .saturated       (saturated)
+    .saturated       (saturated),
+    .uncorrectable   (uncorrectable)
   );
 
   cuesta_ahb_slave u_ahb (
@@ -199,7 +201,8 @@
     .clear_req_toggle(clear_req_toggle),
     .clear_ack_toggle(clear_ack_toggle),
     .cw_count_gray   (cw_count_gray),
-    .saturated       (saturated)
+    .saturated       (saturated),
+    .uncorrectable   (uncorrectable)
   );
 
   cuesta_pass_through u_pass_through (
