--- a/tb/sac_tb.sv
+++ b/tb/sac_tb.sv
@@ -899,7 +899,8 @@
           at.push_back(hn.request(core, q, hn.fresh_line()));
           below.push_back(hn.request(core + 1, q, hn.fresh_line()));
           wait_answer(below[$]);
-          expect_answer(at[$], over_outcome[kind], 1, $sformatf("class %0d at the %s threshold", q, kind_name[kind]));
+          expect_answer(at[$], (q == 3 && kind == 2) ? OUT_REDIRECT : over_outcome[kind], 1,
+                        $sformatf("class %0d at the %s threshold", q, kind_name[kind]));
           expect_answer(below[$], OUT_PUSH, 0, $sformatf("class %0d below the %s threshold", q, kind_name[kind]));
           core = (core + 2) % CORES;
         end
@@ -945,6 +946,78 @@
     wait_idle();
   endtask
 
+  // Snapshot the counters and read the redirect and decline counts
+  task automatic read_answer_counts(output logic [31:0] redirects, output logic [31:0] declines);
+    logic error;
+    int done;
+    apb_write(REG_SNAP, 32'h1, error, done);
+    check(error === 1'b0, "SNAP write completes with pslverr");
+    apb_read(REG_COUNT0 + 12'(4 * CNT_REDIR), redirects, error);
+    check(error === 1'b0, "CNT_REDIR read completes with pslverr");
+    apb_read(REG_COUNT0 + 12'(4 * CNT_DECL), declines, error);
+    check(error === 1'b0, "CNT_DECL read completes with pslverr");
+  endtask
+
+  // Class 3 is redirected at and above its redirect threshold, where the other classes are declined.
+  // Every class has the same thresholds, so only the class tells the answers apart.
+  task automatic class_redirect_check();
+    int fills[3];
+    int fill;
+    int expected;
+    int heard_redirects;
+    int heard_declines;
+    logic [31:0] redirects[2];
+    logic [31:0] declines[2];
+    sac_hn_request records[$];
+
+    note("class 3 at and above the redirect threshold");
+    wait_idle();
+    fills = '{40, 41, 63};
+    for (int q = 0; q < 4; q++) config_write(REG_THR0 + 12'(4 * q), 32'h0028_2018);
+    foreach (fills[f]) ms.report_fill(60 + f, fills[f]);
+    while (ms.fill_queue.size() > 0) wait_cycles(1);
+    wait_cycles(4);
+    read_answer_counts(redirects[0], declines[0]);
+
+    // Send every class to each core
+    foreach (fills[f]) begin
+      for (int q = 0; q < 4; q++) records.push_back(hn.request(60 + f, q, hn.fresh_line()));
+    end
+    foreach (records[i]) wait_answer(records[i]);
+    foreach (records[i]) begin
+      fill = fills[records[i].req.core - 60];
+      expected = (records[i].req.qos == 2'd3) ? OUT_REDIRECT : OUT_DECLINE;
+      note($sformatf("class %0d at fill %0d answered %s reason %0d in cycle %0d", records[i].req.qos, fill,
+                     outcome_name(records[i].outcome), records[i].reason, records[i].answered));
+      expect_answer(records[i], expected, 1, $sformatf("class %0d at fill %0d, redirect threshold 40",
+                                                       records[i].req.qos, fill));
+    end
+    wait_idle();
+
+    // Compare the snapshot with the answers heard since the run began
+    read_answer_counts(redirects[1], declines[1]);
+    heard_redirects = 0;
+    heard_declines = 0;
+    for (int r = 0; r < 8; r++) begin
+      heard_redirects += hn.answers[OUT_REDIRECT][r];
+      heard_declines += hn.answers[OUT_DECLINE][r];
+    end
+    note($sformatf("CNT_REDIR %0d to %0d, CNT_DECL %0d to %0d, answers heard %0d redirect and %0d decline",
+                   redirects[0], redirects[1], declines[0], declines[1], heard_redirects, heard_declines));
+    check(redirects[1] - redirects[0] == 32'd3,
+          $sformatf("CNT_REDIR rose by %0d over three class 3 requests, expected 3", redirects[1] - redirects[0]));
+    check(declines[1] - declines[0] == 32'd9,
+          $sformatf("CNT_DECL rose by %0d over nine class 0 to 2 requests, expected 9", declines[1] - declines[0]));
+    check(redirects[1] == 32'(heard_redirects),
+          $sformatf("CNT_REDIR reads %0d, the home node heard %0d redirects", redirects[1], heard_redirects));
+    check(declines[1] == 32'(heard_declines),
+          $sformatf("CNT_DECL reads %0d, the home node heard %0d declines", declines[1], heard_declines));
+
+    for (int q = 0; q < 4; q++) config_write(REG_THR0 + 12'(4 * q), THR_RESET);
+    foreach (fills[f]) ms.report_fill(60 + f, 0);
+    wait_idle();
+  endtask
+
   // Every pending queue filled, drained in order, then filled to 8 with the tail wrapping and drained again
   task automatic queue_sweep();
     sac_hn_request records[$];
@@ -1939,6 +2012,7 @@
 
     level_sweep();
     threshold_sweep();
+    class_redirect_check();
   endtask
 
   // Settle, check that every credit came home, and give the verdict
