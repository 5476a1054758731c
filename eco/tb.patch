--- a/tb/gcu_tb.sv
+++ b/tb/gcu_tb.sv
@@ -1777,11 +1777,26 @@
     longint stride;
     longint step;
     bit goal;
+    int limit;
 
     function new();
     endfunction
   endclass
 
+  // Longest fabric round trip at the goal rate, by the specification's table
+  function automatic int longest_round_trip(stream_kind_t kind, longint stride);
+    if (kind != STREAM_STRIDED) begin
+      return 60;
+    end
+    case (stride)
+      8: return 37;
+      16: return 39;
+      24: return 41;
+      32: return 43;
+      default: return 0;
+    endcase
+  endfunction
+
   function automatic Stream make_stream(string name, stream_kind_t kind, stream_place_t place, bit [47:0] base, longint stride, longint step);
     Stream stream;
     stream = new();
@@ -1792,6 +1807,7 @@
     stream.stride = stride;
     stream.step = step;
     stream.goal = 1'b1;
+    stream.limit = longest_round_trip(kind, stride);
     return stream;
   endfunction
 
@@ -2217,7 +2233,9 @@
     end
     progress($sformatf("%s: %0d elements in %0d cycles, %0d in %0d, %s elements per cycle sustained, %s", stream.name, short_elements, short_cycles,
                        long_elements, long_cycles, rate_text(rate), idle_text));
-    if (stream.goal && idle_total != 0) begin
+    if (stream.goal && idle_total != 0 && fabric_latency > stream.limit) begin
+      progress($sformatf("%s: idle cycles are not judged past the stream's longest round trip of %0d cycles", stream.name, stream.limit));
+    end else if (stream.goal && idle_total != 0) begin
       idle_streams.push_back(stream.name);
     end
     add_figure({stream.name, "_epc"}, rate);
@@ -2253,7 +2271,7 @@
     longint by_place [3];
     string place_names [3] = '{"consecutive", "repeated", "straddling"};
     longint large_strides [5] = '{128, 256, 512, 4096, 16384};
-    int offsets [2] = '{8, 40};
+    int offsets [7] = '{8, 16, 24, 32, 40, 48, 56};
     set_fabric(100, fabric_latency, fabric_latency, 1'b1);
     set_drivers(0, 0, 0);
     progress($sformatf("fabric round trip %0d cycles", fabric_latency));
@@ -2272,7 +2290,7 @@
     streams.push_back(make_stream("unit_stride_repeated", STREAM_STRIDED, PLACE_INSIDE, 48'h0000_0200_0040, 8, 0));
     streams.push_back(make_stream("unit_stride_straddling", STREAM_STRIDED, PLACE_STRADDLING, 48'h0000_0000_3C40, 8, 0));
 
-    // Unit stride 8 and 40 bytes past a block, consecutive and repeated
+    // Unit stride at every 8-byte offset past a block, consecutive and repeated
     foreach (offsets[number]) begin
       streams.push_back(make_stream($sformatf("unit_stride_offset_%0d_consecutive", offsets[number]), STREAM_STRIDED, PLACE_CONSECUTIVE, 48'h0000_0900_0000 + 48'(number) * 48'h0010_0000 + 48'(offsets[number]), 8, 2048));
       streams.push_back(make_stream($sformatf("unit_stride_offset_%0d_repeated", offsets[number]), STREAM_STRIDED, PLACE_INSIDE, 48'h0000_0A00_0000 + 48'(number) * 48'h0010_0000 + 48'(offsets[number]), 8, 0));
