--- a/rtl/chan_rsp.v
+++ b/rtl/chan_rsp.v
@@ -254,15 +254,24 @@
             wire [DEPTH-1:0] following;
             wire             skip;
             wire [DEPTH-1:0] work;
+            wire [DEPTH-1:0] ahead;
             reg  [7:0]       taken;
+            reg  [7:0]       taken_ahead;
+            wire             drained;
             reg  [103:0]     list;
+            reg  [103:0]     list_ahead;
             wire             ready;
+            wire             ready_ahead;
             wire [7:0]       mine;
+            wire [7:0]       mine_ahead;
             wire [7:0]       lower_mine;
             wire [7:0]       first;
+            wire [7:0]       first_ahead;
             reg  [11:0]      element;
             wire             room;
             wire             move;
+            wire             move_here;
+            wire             move_ahead;
             wire             finish;
             integer          n;
 
@@ -272,19 +281,24 @@
             assign following = {current[DEPTH-2:0], current[DEPTH-1]};
             assign skip = |(current & listed & ~passed[lane] & absent[lane]);
             assign work = skip ? following : current;
+            assign ahead = {work[DEPTH-2:0], work[DEPTH-1]};
 
-            // Slot list of the entry worked on
+            // Slot lists of the entry worked on and of the entry ahead
             always @(*) begin
                 list = 104'd0;
+                list_ahead = 104'd0;
                 for (n = 0; n < DEPTH; n = n + 1) begin
                     list = list | (lists[104*n +: 104] & {104{work[n]}});
+                    list_ahead = list_ahead | (lists[104*n +: 104] & {104{ahead[n]}});
                 end
             end
 
             assign ready = |(work & listed & ~passed[lane]);
+            assign ready_ahead = |(ahead & listed & ~passed[lane]);
 
             for (k = 0; k < 8; k = k + 1) begin : g_slot
                 assign mine[k] = list[13*k+12] && (list[13*k] == PARITY) && !taken[k];
+                assign mine_ahead[k] = ready_ahead && list_ahead[13*k+12] && (list_ahead[13*k] == PARITY) && !taken_ahead[k];
             end
 
             assign lower_mine[0] = 1'b0;
@@ -294,43 +308,58 @@
             end
 
             // Take first the element of the pair that holds the priority when
-            // it can first be presented, three cycles on. The rotation steps
-            // one pair a cycle, and priority_pair names the next cycle's.
+            // it can first be presented, three cycles on, from this entry or
+            // else from the entry ahead. The rotation steps one pair a cycle,
+            // and priority_pair names the next cycle's.
             wire [1:0] timely_pair;
             wire [7:0] timely;
             wire [7:0] lower_timely;
+            wire [7:0] timely_ahead;
+            wire [7:0] lower_timely_ahead;
 
             assign timely_pair = priority_pair + 2'd2;
 
             for (k = 0; k < 8; k = k + 1) begin : g_timely
                 assign timely[k] = mine[k] && (list[13*k+2 -: 2] == timely_pair);
+                assign timely_ahead[k] = mine_ahead[k] && (list_ahead[13*k+2 -: 2] == timely_pair);
             end
 
             assign lower_timely[0] = 1'b0;
+            assign lower_timely_ahead[0] = 1'b0;
 
             for (k = 1; k < 8; k = k + 1) begin : g_timely_scan
                 assign lower_timely[k] = lower_timely[k-1] | timely[k-1];
+                assign lower_timely_ahead[k] = lower_timely_ahead[k-1] | timely_ahead[k-1];
             end
 
             assign first = (|timely) ? (timely & ~lower_timely) : (mine & ~lower_mine);
+            assign first_ahead = timely_ahead & ~lower_timely_ahead;
 
             always @(*) begin
                 element = 12'd0;
                 for (n = 0; n < 8; n = n + 1) begin
-                    element = element | (list[13*n +: 12] & {12{first[n]}});
+                    element = element | (list[13*n +: 12] & {12{first[n] && !move_ahead}}) | (list_ahead[13*n +: 12] & {12{first_ahead[n] && move_ahead}});
                 end
             end
 
-            // Move one element, and leave the entry with its last one
-            assign move = ready && (|mine) && room;
-            assign finish = ready && (!(|mine) || (move && !(|(mine & ~first))));
-            assign advance_select[lane] = (current & {DEPTH{skip}}) | (work & {DEPTH{finish}});
+            // Move one element, and leave the entry with its last one. The
+            // entry ahead is left at the same time if its elements are gone.
+            // A take from the entry ahead never falls in a cycle that leaves
+            // this entry, or its taken flags would be lost.
+            assign move_ahead = ready && (|mine) && !(|timely) && (|timely_ahead) && room;
+            assign move_here = ready && (|mine) && room && !move_ahead;
+            assign move = move_here || move_ahead;
+            assign finish = ready && (!(|mine) || (move_here && !(|(mine & ~first))));
+            assign drained = ready_ahead && !(|mine_ahead);
+            assign advance_select[lane] = (current & {DEPTH{skip}}) | (work & {DEPTH{finish}}) | (ahead & {DEPTH{finish && drained}});
 
             always @(posedge clk) begin
                 if (!rst_n) begin
                     current <= {{(DEPTH-1){1'b0}}, 1'b1};
+                end else if (finish && drained) begin
+                    current <= {ahead[DEPTH-2:0], ahead[DEPTH-1]};
                 end else if (finish) begin
-                    current <= {work[DEPTH-2:0], work[DEPTH-1]};
+                    current <= ahead;
                 end else if (skip) begin
                     current <= following;
                 end
@@ -339,13 +368,25 @@
             always @(posedge clk) begin
                 if (!rst_n) begin
                     taken <= 8'd0;
-                end else if (finish) begin
+                end else if (finish && drained) begin
                     taken <= 8'd0;
-                end else if (move) begin
+                end else if (finish) begin
+                    taken <= taken_ahead;
+                end else if (move_here) begin
                     taken <= taken | first;
                 end
             end
 
+            always @(posedge clk) begin
+                if (!rst_n) begin
+                    taken_ahead <= 8'd0;
+                end else if (finish) begin
+                    taken_ahead <= 8'd0;
+                end else if (move_ahead) begin
+                    taken_ahead <= taken_ahead | first_ahead;
+                end
+            end
+
             // Data stage: pick the element's word out of its entry
             reg              fetch_valid;
             reg  [DEPTH-1:0] fetch_entry;
@@ -364,7 +405,7 @@
 
             always @(posedge clk) begin
                 if (move) begin
-                    fetch_entry <= work;
+                    fetch_entry <= move_ahead ? ahead : work;
                     fetch_word <= element[11:9];
                     fetch_slot <= element[8:1];
                 end
