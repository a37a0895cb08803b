diff -ru a/rtl/param_update.sv b/rtl/param_update.sv
--- a/rtl/param_update.sv
+++ b/rtl/param_update.sv
@@ -85,10 +85,17 @@
   assign amp_indirect = param[3];
 
   // ---- result ---------------------------------------------------------------------------
+  // The nearer return with an amplitude goes first
+  logic        swap;
+  logic [63:0] ordered;
+
+  assign swap = (param[3] != 16'd0) && ((param[1] == 16'd0) || (param[2] < param[0]));
+  assign ordered = swap ? {param[1], param[0], param[3], param[2]} : {param[3], param[2], param[1], param[0]};
+
   gated_reg #(.W(64)) u_result (
     .clk, .rst, .test_enable,
     .enable (result & run),
-    .d      ({param[3], param[2], param[1], param[0]}),
+    .d      (ordered),
     .q      (res_data)
   );
 
