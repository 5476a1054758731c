--- a/tb/gcu_tb.sv
+++ b/tb/gcu_tb.sv
@@ -1809,7 +1809,7 @@
     case (stride)
       8: return 37;
       16: return offset == 16 || offset == 24 ? 38 : 39;
-      24: return offset == 48 ? 40 : 41;
+      24: return 41;
       32: return offset < 32 ? 43 : 0;
       default: return 0;
     endcase
