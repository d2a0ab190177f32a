diff -ruN a/rtl/cuesta_ahb_slave.sv b/rtl/cuesta_ahb_slave.sv
--- a/rtl/cuesta_ahb_slave.sv
+++ b/rtl/cuesta_ahb_slave.sv
@@ -4,6 +4,7 @@
   input  logic        clk,
   input  logic        bus_rst_n,
   input  logic        core_rst_n,
+  input  logic        test_mode,
   input  logic        ahb_hsel,
   input  logic [13:0] ahb_haddr,
   input  logic [1:0]  ahb_htrans,
@@ -26,7 +27,8 @@
   input  logic [31:0] op_rdata,
   output logic        clear_req_toggle,
   input  logic        clear_ack_toggle,
-  input  logic [31:0] cw_count_gray
+  input  logic [31:0] cw_count_gray,
+  input  logic        saturated
 );
 
   localparam logic [2:0] REG_MODE = 3'd0;
@@ -55,6 +57,7 @@
   logic        op_ack_seen;
   logic        clear_ack_seen;
   logic        source_seen;
+  logic        saturated_seen;
   logic [31:0] cw_gray_seen;
   logic [31:0] cw_binary;
   logic [31:0] cw_binary_q;
@@ -101,6 +104,13 @@
     .q     (source_seen)
   );
 
+  cuesta_sync #(.STAGES(2)) u_saturated_sync (
+    .clk   (clk),
+    .rst_n (core_rst_n),
+    .d     (saturated),
+    .q     (saturated_seen)
+  );
+
   for (genvar i = 0; i < 32; i++) begin : g_cw_sync
     cuesta_sync #(.STAGES(2)) u_sync (
       .clk   (clk),
@@ -154,7 +164,7 @@
       REG_MODE: reg_read_value = {31'd0, mode_view};
       REG_CODE: reg_read_value = {31'd0, code_view};
       REG_CLEAR: reg_read_value = {31'd0, clearing_view};
-      REG_STATUS: reg_read_value = {29'd0, source_seen, clearing_view, !core_rst_n};
+      REG_STATUS: reg_read_value = {28'd0, saturated_seen && !test_mode, source_seen, clearing_view, !core_rst_n};
       default: reg_read_value = clearing_view ? 32'd0 : cw_binary_q;
     endcase
   end
diff -ruN a/rtl/cuesta_bin_bank.sv b/rtl/cuesta_bin_bank.sv
--- a/rtl/cuesta_bin_bank.sv
+++ b/rtl/cuesta_bin_bank.sv
@@ -12,7 +12,8 @@
   input  logic [31:0] preload_data,
   output logic        busy,
   output logic        last_written,
-  output logic [31:0] write_value
+  output logic [31:0] write_value,
+  output logic        update_lost
 );
 
   // Port pins, loaded from flops with no reset
@@ -41,6 +42,8 @@
   logic [7:0]  s2_word;
   logic        s3_valid;
   logic        s3_last;
+  logic        s3_update_odd;
+  logic        s4_update_odd;
 
   // Read capture and forwarded values
   logic [31:0] read_capture_q;
@@ -182,6 +185,21 @@
     written_q <= write_data_q;
   end
 
+  // Flag an update that finds its counter full
+  // The written value is all ones after 2^32 - 2 as well as after 2^32 - 1, so bit 0 of the old value goes along
+  // with the update. The test reads the written value's copy a cycle later, off the forwarding loop.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      s3_update_odd <= 1'b0;
+      s4_update_odd <= 1'b0;
+      update_lost <= 1'b0;
+    end else begin
+      s3_update_odd <= s2_valid && (s2_op == BIN_UPDATE) && base_value[0];
+      s4_update_odd <= s3_update_odd;
+      update_lost <= s4_update_odd && (&written_q);
+    end
+  end
+
   assign busy = s0_valid || s1_valid || s2_valid || s3_valid;
   assign last_written = s3_valid && s3_last;
   assign write_value = write_data_q;
diff -ruN a/rtl/cuesta_bin_engine.sv b/rtl/cuesta_bin_engine.sv
--- a/rtl/cuesta_bin_engine.sv
+++ b/rtl/cuesta_bin_engine.sv
@@ -22,7 +22,8 @@
   output logic [31:0] op_rdata,
   input  logic        clear_req_toggle,
   output logic        clear_ack_toggle,
-  output logic [31:0] cw_count_gray
+  output logic [31:0] cw_count_gray,
+  output logic        saturated
 );
 
   localparam int BANKS = 8;
@@ -74,6 +75,7 @@
   logic [BANKS-1:0]   bank_busy;
   logic [BANKS-1:0]   bank_last_written;
   logic [31:0]        bank_write_value [BANKS];
+  logic [BANKS-1:0]   bank_update_lost;
 
   cuesta_sync #(.STAGES(2)) u_op_req_sync (
     .clk   (clk),
@@ -239,10 +241,22 @@
       .preload_data (bus_data),
       .busy         (bank_busy[b]),
       .last_written (bank_last_written[b]),
-      .write_value  (bank_write_value[b])
+      .write_value  (bank_write_value[b]),
+      .update_lost  (bank_update_lost[b])
     );
   end
 
+  // Keep a lost update until the next zeroing
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      saturated <= 1'b0;
+    end else if (zeroing) begin
+      saturated <= 1'b0;
+    end else if (|bank_update_lost) begin
+      saturated <= 1'b1;
+    end
+  end
+
   // Count codewords as their last update is written
   assign cw_increment = |bank_last_written;
   assign cw_count_next = cw_count + 32'd1;
diff -ruN a/rtl/cuesta_jta.sv b/rtl/cuesta_jta.sv
--- a/rtl/cuesta_jta.sv
+++ b/rtl/cuesta_jta.sv
@@ -82,6 +82,7 @@
   logic        clear_req_toggle;
   logic        clear_ack_toggle;
   logic [31:0] cw_count_gray;
+  logic        saturated;
 
   // Scan chain ends, reconnected by scan stitching
   logic [7:0] scan_tail;
@@ -166,13 +167,15 @@
     .op_rdata        (op_rdata),
     .clear_req_toggle(clear_req_toggle),
     .clear_ack_toggle(clear_ack_toggle),
-    .cw_count_gray   (cw_count_gray)
+    .cw_count_gray   (cw_count_gray),
+    .saturated       (saturated)
   );
 
   cuesta_ahb_slave u_ahb (
     .clk             (hclk_tree),
     .bus_rst_n       (hclk_bus_rst_n),
     .core_rst_n      (hclk_core_rst_n),
+    .test_mode       (test_mode),
     .ahb_hsel        (ahb_hsel),
     .ahb_haddr       (ahb_haddr),
     .ahb_htrans      (ahb_htrans),
@@ -195,7 +198,8 @@
     .op_rdata        (op_rdata),
     .clear_req_toggle(clear_req_toggle),
     .clear_ack_toggle(clear_ack_toggle),
-    .cw_count_gray   (cw_count_gray)
+    .cw_count_gray   (cw_count_gray),
+    .saturated       (saturated)
   );
 
   cuesta_pass_through u_pass_through (
