diff -ruN a/flow/constraints/cuesta_jta_flow.sdc b/flow/constraints/cuesta_jta_flow.sdc
--- a/flow/constraints/cuesta_jta_flow.sdc
+++ b/flow/constraints/cuesta_jta_flow.sdc
@@ -121,9 +121,10 @@
 set_false_path -hold -from [get_clocks hclk] -to $bin_requests
 
 # Results to hclk
-# The acknowledge toggles and the saturation flag pass synchronizers, the codeword count crosses in Gray code, and
-# the read value is held until its acknowledge has been seen.
-set bin_results [get_cells {u_ahb.u_op_ack_sync* u_ahb.u_clear_ack_sync* u_ahb.u_saturated_sync* u_ahb.g_cw_sync* u_ahb.ahb_hrdata*}]
+# The acknowledge toggles, the saturation flag and the uncorrectable flag pass synchronizers, the codeword count
+# crosses in Gray code, and the read value is held until its acknowledge has been seen.
+set bin_results [get_cells {u_ahb.u_op_ack_sync* u_ahb.u_clear_ack_sync* u_ahb.u_saturated_sync* u_ahb.u_uncorrectable_sync*
+                            u_ahb.g_cw_sync* u_ahb.ahb_hrdata*}]
 set_max_delay -ignore_clock_latency $hclk_period -from $core_clocks -to $bin_results
 set_false_path -hold -from $core_clocks -to $bin_results
 
diff -ruN a/flow/constraints/cuesta_jta_functional.sdc b/flow/constraints/cuesta_jta_functional.sdc
--- a/flow/constraints/cuesta_jta_functional.sdc
+++ b/flow/constraints/cuesta_jta_functional.sdc
@@ -70,9 +70,10 @@
 set_false_path -hold -from [get_clocks hclk] -to $bin_requests
 
 # Results to hclk
-# The acknowledge toggles and the saturation flag pass synchronizers, the codeword count crosses in Gray code, and
-# the read value is held until its acknowledge has been seen.
-set bin_results [get_cells {u_ahb.u_op_ack_sync* u_ahb.u_clear_ack_sync* u_ahb.u_saturated_sync* u_ahb.g_cw_sync* u_ahb.ahb_hrdata*}]
+# The acknowledge toggles, the saturation flag and the uncorrectable flag pass synchronizers, the codeword count
+# crosses in Gray code, and the read value is held until its acknowledge has been seen.
+set bin_results [get_cells {u_ahb.u_op_ack_sync* u_ahb.u_clear_ack_sync* u_ahb.u_saturated_sync* u_ahb.u_uncorrectable_sync*
+                            u_ahb.g_cw_sync* u_ahb.ahb_hrdata*}]
 set_max_delay -ignore_clock_latency $hclk_period -from [get_clocks core_clk] -to $bin_results
 set_false_path -hold -from [get_clocks core_clk] -to $bin_results
 
