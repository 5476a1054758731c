--- a/rtl/chan_ret.v
+++ b/rtl/chan_ret.v
@@ -120,8 +120,11 @@
     wire [DEPTH-1:0] choice [0:1];
     wire [DEPTH-1:0] pick [0:1];
 
+    // Show a refused element again in the next cycle but one only when its
+    // pair holds the priority then. Otherwise a lone element repeats every
+    // other cycle, keeps its first parity and can miss every turn.
     assign choice[0] = waiting;
-    assign choice[1] = waiting | refused_last;
+    assign choice[1] = waiting | (refused_last & rank[0]);
 
     genvar c;
     generate
