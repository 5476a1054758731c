--- a/tb/gcu_tb.sv
+++ b/tb/gcu_tb.sv
@@ -36,6 +36,7 @@
   int fabric_latency = 24;
   bit every_offset = 1'b0;
   int rotation_phases = 4;
+  longint lowest_epc = 0;
   string trace_stream = "";
   string chosen_streams [$];
   bit chosen_seen [$];
@@ -2277,6 +2278,10 @@
       end
       progress($sformatf("%s: rotation phase %0d: %0d elements in %0d cycles, %0d in %0d, %s elements per cycle sustained, %s", stream.name, phase,
                          short_elements, short_cycles, long_elements, long_cycles, rate_text(phase_rate), idle_text));
+      if (lowest_epc > 0 && phase_rate < lowest_epc) begin
+        report_error($sformatf("%s: rotation phase %0d reads %s elements per cycle, below the %s that +lowest_epc asks", stream.name, phase,
+                               rate_text(phase_rate), rate_text(lowest_epc)));
+      end
       if (stream.goal && idle_total != 0 && fabric_latency > stream.limit) begin
         progress($sformatf("%s: idle cycles are not judged past the stream's longest round trip of %0d cycles", stream.name, stream.limit));
       end else if (stream.goal && idle_total != 0) begin
@@ -3875,6 +3880,14 @@
     if ($value$plusargs("figure_prefix=%s", figure_prefix)) begin
     end
 
+    // Lowest rate that every chosen stream of the workload must read in every rotation phase, a figure of the specification's table
+    if ($value$plusargs("lowest_epc=%f", value)) begin
+      lowest_epc = $rtoi(value * 1000.0 + 0.5);
+      if (lowest_epc < 1 || lowest_epc > 8000 || test_name != "workload") begin
+        report_error($sformatf("+lowest_epc=%f is outside 0.001 to 8 or given to the %s run", value, test_name));
+      end
+    end
+
     // Rotation phases of each rate stream, each of which lengthens the workload by the whole of it
     if ($value$plusargs("phases=%d", number)) begin
       rotation_phases = number;
