--- a/rtl/sac_policy.sv
+++ b/rtl/sac_policy.sv
@@ -190,6 +190,11 @@
   assign stash_p = p_push || drain_p;
   assign stash_p_core = drain_p ? drain_p_core : p_core;
 
+  // Redirect class 3 where its fill declines the other classes
+  logic p_class3_decline;
+
+  assign p_class3_decline = p_outcome == OUT_DECLINE && p_request.record.qos == 2'd3;
+
   // Stage A register
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -208,7 +213,7 @@
     a_core <= p_request.record.core;
     a_txn <= p_request.record.txn;
     a_ctx <= p_request.ctx;
-    a_outcome <= p_outcome;
+    a_outcome <= p_class3_decline ? OUT_REDIRECT : p_outcome;
     a_reason <= p_reason;
   end
 
