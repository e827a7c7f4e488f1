--- a/model/sac_ref_model.sv
+++ b/model/sac_ref_model.sv
@@ -650,7 +650,10 @@
         if (step_stash[prev1] && step_stash_core[prev1] == core) token_view--;
         if (step_defer[prev2] && step_defer_core[prev2] == core) count_view++;
         if (step_defer[prev1] && step_defer_core[prev1] == core) count_view++;
-        if (view_fill >= redirect_level) begin
+        if (view_fill >= redirect_level && req.qos == 2'd3) begin
+          outcome = OUT_REDIRECT;
+          reason = 1;
+        end else if (view_fill >= redirect_level) begin
           outcome = OUT_DECLINE;
           reason = 1;
         end else if (view_fill >= defer_level) begin
