diff -ruN a/rtl/cuesta_ahb_slave.sv b/rtl/cuesta_ahb_slave.sv
--- a/rtl/cuesta_ahb_slave.sv
+++ b/rtl/cuesta_ahb_slave.sv
@@ -187,9 +187,6 @@
     if (!bus_rst_n) begin
       bus_state <= BUS_IDLE;
       reg_write_q <= 1'b0;
-      reg_index_q <= 3'd0;
-      bin_write_q <= 1'b0;
-      bin_address_q <= 11'd0;
       ahb_hreadyout <= 1'b1;
       ahb_hresp <= 1'b0;
       ahb_hrdata <= 32'd0;
@@ -229,11 +226,8 @@
             end else if (bin_hit) begin
               bus_state <= BUS_BIN_DATA;
               ahb_hreadyout <= 1'b0;
-              bin_write_q <= ahb_hwrite;
-              bin_address_q <= ahb_haddr[12:2];
             end else if (ahb_hwrite) begin
               reg_write_q <= 1'b1;
-              reg_index_q <= reg_index;
             end else begin
               ahb_hrdata <= reg_read_value;
             end
@@ -243,6 +237,20 @@
     end
   end
 
+  // Keep the address phase
+  // These flops have no reset, so that the flops of the core reset that read them never see ahb_hresetn clear them
+  // between two edges.
+  always_ff @(posedge clk) begin
+    if (bus_state == BUS_IDLE && transfer && !access_error) begin
+      if (bin_hit) begin
+        bin_write_q <= ahb_hwrite;
+        bin_address_q <= ahb_haddr[12:2];
+      end else if (ahb_hwrite) begin
+        reg_index_q <= reg_index;
+      end
+    end
+  end
+
   // Write the registers at the end of their data phase
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
@@ -265,6 +273,8 @@
   end
 
   // Hold the operation fields stable until the acknowledge returns
+  // The fields follow the address and data phase whenever nothing is outstanding, and only the request toggle reads
+  // the bus state. An ahb_hresetn that meets the launch edge then passes the operation whole or not at all.
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       op_req_toggle <= 1'b0;
@@ -272,8 +282,8 @@
       op_bin <= 6'd0;
       op_counter <= 5'd0;
       op_wdata <= 32'd0;
-    end else if (op_launch) begin
-      op_req_toggle <= ~op_req_toggle;
+    end else if (!op_outstanding) begin
+      op_req_toggle <= op_req_toggle ^ op_launch;
       op_write <= bin_write_q;
       op_bin <= bin_address_q[10:5];
       op_counter <= bin_address_q[4:0];
diff -ruN a/rtl/cuesta_bin_engine.sv b/rtl/cuesta_bin_engine.sv
--- a/rtl/cuesta_bin_engine.sv
+++ b/rtl/cuesta_bin_engine.sv
@@ -176,7 +176,6 @@
       bus_word <= 8'd0;
       bus_stage <= 4'd0;
       op_ack_toggle <= 1'b0;
-      op_rdata <= 32'd0;
     end else begin
       bus_grant <= grant_next;
       bus_stage <= {bus_stage[2:0], bus_grant};
@@ -188,14 +187,21 @@
         bus_word <= {op_bin[2:0], op_counter};
       end
 
-      // Return the value once it sits in the port B flops
+      // Acknowledge once the value sits in the port B flops
       if (bus_stage[3]) begin
-        op_rdata <= bank_write_value[bus_bank];
         op_ack_toggle <= ~op_ack_toggle;
       end
     end
   end
 
+  // Return the read value
+  // It has no reset, so that a core reset never changes it while the slave in hclk takes it.
+  always_ff @(posedge clk) begin
+    if (bus_stage[3]) begin
+      op_rdata <= bank_write_value[bus_bank];
+    end
+  end
+
   // Hold the preload value for the whole operation
   always_ff @(posedge clk) begin
     if (grant_next) begin
diff -ruN a/rtl/cuesta_clock_reset.sv b/rtl/cuesta_clock_reset.sv
--- a/rtl/cuesta_clock_reset.sv
+++ b/rtl/cuesta_clock_reset.sv
@@ -69,7 +69,8 @@
     .rst_n_out(core_rst_n)
   );
 
-  cuesta_reset_sync u_hclk_core_reset_sync (
+  // The slave's bus flops read this reset, so it asserts at an hclk edge
+  cuesta_reset_sync #(.ASSERT_ON_EDGE(1'b1)) u_hclk_core_reset_sync (
     .clk      (hclk_tree),
     .rst_n    (rst_n),
     .test_mode(test_mode),
diff -ruN a/rtl/cuesta_reset_sync.sv b/rtl/cuesta_reset_sync.sv
--- a/rtl/cuesta_reset_sync.sv
+++ b/rtl/cuesta_reset_sync.sv
@@ -1,6 +1,8 @@
 // Reset synchronizer
 
-module cuesta_reset_sync (
+module cuesta_reset_sync #(
+  parameter bit ASSERT_ON_EDGE = 1'b0
+) (
   input  logic clk,
   input  logic rst_n,
   input  logic test_mode,
@@ -9,12 +11,29 @@
 
   logic [1:0] release_stage;
 
-  // Assert at once, release on the second edge
+  // Clear the first stage at once, release it at the next edge
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      release_stage <= 2'b00;
+      release_stage[0] <= 1'b0;
     end else begin
-      release_stage <= {release_stage[0], 1'b1};
+      release_stage[0] <= 1'b1;
+    end
+  end
+
+  // Follow with the second stage
+  // With ASSERT_ON_EDGE the output also asserts at a clock edge, so that flops of another reset that read it
+  // never see it change between edges.
+  if (ASSERT_ON_EDGE) begin : g_edge
+    always_ff @(posedge clk) begin
+      release_stage[1] <= release_stage[0];
+    end
+  end else begin : g_at_once
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        release_stage[1] <= 1'b0;
+      end else begin
+        release_stage[1] <= release_stage[0];
+      end
     end
   end
 
diff -ruN a/rtl/cuesta_syndrome.sv b/rtl/cuesta_syndrome.sv
--- a/rtl/cuesta_syndrome.sv
+++ b/rtl/cuesta_syndrome.sv
@@ -85,7 +85,10 @@
   end
 
   // Hand the closing beat's Horner result straight to the solver
-  assign busy = open;
+  // Report empty while a first beat waits under hold
+  // The open codeword can then never be completed, and the first beat, taken once the hold ends, abandons it. So the
+  // decoder drains and a clear can start.
+  assign busy = open && !(hold && beat_valid && beat_first);
   assign done = extend && last_beat;
   assign syndromes = horner;
   assign done_code = code;
