--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -211,6 +211,7 @@
 ============================================  ==========  ======  =======================
 Condition                                     Outcome     Reason  Resource taken
 ============================================  ==========  ======  =======================
+fill >= redirect and q = 3                    redirect    1       none
 fill >= redirect                              decline     1       none
 fill >= defer                                 redirect    1       none
 count != 0 and count < 8                      defer       3       queue slot
@@ -223,8 +224,9 @@
 otherwise                                     push        0       tracker entry, mesh credit, one token
 ============================================  ==========  ======  =======================
 
-Reason 0 is only given with a push. The table is written so that a deferral always finds room: count is at most 7
-whenever a request is deferred.
+A request of class 3 is never answered decline. At or above its redirect threshold it is redirected with reason 1,
+and ``CNT_REDIR`` counts the answer. Reason 0 is only given with a push. The table is written so that a deferral
+always finds room: count is at most 7 whenever a request is deferred.
 
 Occupancy table
 ---------------
