--- a/rtl/gcu.v
+++ b/rtl/gcu.v
@@ -62,6 +62,10 @@
     output [7:0]   ring_out_data
 );
 
+    // Reset value of reach. It must equal WINDOW_DEPTH of the hardened
+    // gcu_chan, whose instances take no parameter.
+    localparam WINDOW_DEPTH = 12;
+
     // Resets
     wire         core_reset;
     wire [3:0]   chan_rst_n;
@@ -465,7 +469,9 @@
         .wb_data       (wb_data)
     );
 
-    gcu_ring_core u_ring_core (
+    gcu_ring_core #(
+        .WINDOW_DEPTH (WINDOW_DEPTH)
+    ) u_ring_core (
         .clk           (core_clk),
         .reset         (core_reset),
         .op_accepted   (op_accepted),
@@ -485,7 +491,9 @@
         .snapshot      (snapshot)
     );
 
-    gcu_ring u_ring (
+    gcu_ring #(
+        .WINDOW_DEPTH (WINDOW_DEPTH)
+    ) u_ring (
         .ring_clk       (ring_clk),
         .ring_rst_n     (ring_rst_n),
         .ring_in_valid  (ring_in_valid),
--- a/rtl/gcu_ring.v
+++ b/rtl/gcu_ring.v
@@ -1,6 +1,8 @@
 // Register ring node
 
-module gcu_ring (
+module gcu_ring #(
+    parameter WINDOW_DEPTH = 12
+) (
     input              ring_clk,
     input              ring_rst_n,
     input              ring_in_valid,
@@ -19,7 +21,7 @@
 
     localparam [3:0]  NODE = 4'd2;
     localparam [31:0] IDENT = 32'h47435501;
-    localparam [5:0]  REACH_RESET = 6'd12;
+    localparam [5:0]  REACH_RESET = WINDOW_DEPTH[5:0];
 
     wire        rst_n_sync;
     wire        core_reset_sync;
@@ -45,6 +47,7 @@
     reg         cfg_merge_off;
     reg         cfg_pending;
     reg         snap_pending;
+    reg         snap_requested;
 
     wire        byte_valid;
     wire        take_byte;
@@ -111,7 +114,8 @@
     assign write_done = take_byte & (position == 3'd5) & serve & serve_write;
 
     // Packet position. Framing starts one cycle after the reset ends, so that a
-    // packet is taken only if it starts at least 4 cycles after ring_rst_n rises.
+    // packet is taken only if its first byte is registered at the fifth ring_clk
+    // edge after ring_rst_n rises or later, the sixth when the synchronizer is late.
     always @(posedge ring_clk) begin
         if (ring_reset | reset_tail) begin
             aligned <= 1'b0;
@@ -135,7 +139,7 @@
     assign snap_inflight = (snap_toggle != snap_ack_sync);
     assign cfg_busy = cfg_pending | cfg_inflight;
     assign snap_busy = snap_pending | snap_inflight;
-    assign snapshot_ready = ~snap_busy & ~core_reset_sync;
+    assign snapshot_ready = snap_requested & ~snap_busy & ~core_reset_sync;
 
     always @(*) begin
         case (in_data)
@@ -249,4 +253,14 @@
         end
     end
 
+    // Zero the counter reads after a reset of either domain until a snapshot
+    // launched after it is acknowledged
+    always @(posedge ring_clk) begin
+        if (ring_reset || core_reset_sync) begin
+            snap_requested <= 1'b0;
+        end else if (snap_launch) begin
+            snap_requested <= 1'b1;
+        end
+    end
+
 endmodule
--- a/rtl/gcu_ring_core.v
+++ b/rtl/gcu_ring_core.v
@@ -1,6 +1,8 @@
 // Core side of the register ring
 
-module gcu_ring_core (
+module gcu_ring_core #(
+    parameter WINDOW_DEPTH = 12
+) (
     input              clk,
     input              reset,
     input              op_accepted,
@@ -20,9 +22,12 @@
     output reg [191:0] snapshot
 );
 
+    localparam [5:0] REACH_RESET = WINDOW_DEPTH[5:0];
+
     wire         cfg_toggle_sync;
     wire         snap_toggle_sync;
     wire         ring_reset_sync;
+    wire         snap_take;
     reg  [3:0]   req_events;
     reg  [3:0]   rsp_events;
     reg  [3:0]   evict_events;
@@ -90,7 +95,7 @@
     always @(posedge clk) begin
         if (reset) begin
             cfg_ack <= 1'b0;
-            cfg_reach <= 6'd16;
+            cfg_reach <= REACH_RESET;
             cfg_merge_off <= 1'b0;
         end else if ((cfg_toggle_sync != cfg_ack) && !ring_reset_sync) begin
             cfg_ack <= cfg_toggle_sync;
@@ -143,13 +148,21 @@
         end
     end
 
-    // Snapshot, held for the ring until the next request
+    // Take a snapshot only on a request that the ring waits for
+    assign snap_take = ~reset & (snap_toggle_sync != snap_ack) & ~ring_reset_sync;
+
     always @(posedge clk) begin
         if (reset) begin
             snap_ack <= 1'b0;
-            snapshot <= 192'd0;
-        end else if ((snap_toggle_sync != snap_ack) && !ring_reset_sync) begin
+        end else if (snap_take) begin
             snap_ack <= snap_toggle_sync;
+        end
+    end
+
+    // Leave the snapshot out of the core reset, because the ring may be reading
+    // it when the reset starts. The ring zeroes its reads after a reset instead.
+    always @(posedge clk) begin
+        if (snap_take) begin
             snapshot <= {count_evict, count_refused, count_rsps, count_reqs, count_elems, count_ops};
         end
     end
