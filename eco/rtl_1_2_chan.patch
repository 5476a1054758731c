--- a/rtl/chan_ret.v
+++ b/rtl/chan_ret.v
@@ -86,6 +86,8 @@
     wire [DEPTH-1:0] select_refused;
     wire [DEPTH-1:0] select;
     wire             any_candidate;
+    reg              out_valid;
+    reg  [8:0]       out_slot;
 
     // The grant arrives unregistered and answers last cycle's presentation
     assign accepted = shown_last & {DEPTH{grant}};
@@ -120,8 +122,112 @@
     wire [DEPTH-1:0] choice [0:1];
     wire [DEPTH-1:0] pick [0:1];
 
-    assign choice[0] = waiting;
-    assign choice[1] = waiting | refused_last;
+    // Turn mode, set by a grant in the pair's turn or a refusal in the
+    // cycle before it, cleared by a grant out of turn, in an empty lane
+    // whose last presentation in the cycle before a turn was granted, and
+    // in a lane that has been empty for two cycles.
+    // Its next value is formed for either answer of the grant, so that the
+    // grant still only picks one of the two choices.
+    reg              shown_in_turn;
+    reg              shown_early;
+    reg              turn_mode;
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            shown_in_turn <= 1'b0;
+            shown_early <= 1'b0;
+        end else begin
+            shown_in_turn <= out_valid && out_slot[2:1] == priority_pair - 2'd1;
+            shown_early <= out_valid && out_slot[2:1] == priority_pair;
+        end
+    end
+
+    // Remember an empty lane for one cycle
+    reg              was_empty;
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            was_empty <= 1'b0;
+        end else begin
+            was_empty <= !(|valid);
+        end
+    end
+
+    // Answer to the lane's last presentation in the cycle before its pair's
+    // turn
+    reg              early_granted;
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            early_granted <= 1'b1;
+        end else if (shown_early) begin
+            early_granted <= grant;
+        end
+    end
+
+    // A presentation in the cycle before its pair's turn comes last for the
+    // pair's banks, so its answer tells whether the other partitions present
+    // that pair. Through a single empty cycle keep turn mode only while that
+    // answer was a refusal. At a round trip of 41 cycles stride 24 empties a
+    // lane for one cycle between operations while the other partitions go
+    // on presenting, and leaving turn mode there costs the next operation
+    // its rate. When the generator stalls, every lane empties in the same
+    // cycle and holding a lone element back there costs a cycle.
+    always @(posedge clk) begin
+        if (!rst_n || (!(|valid) && (was_empty || early_granted))) begin
+            turn_mode <= 1'b0;
+        end else if (grant) begin
+            turn_mode <= shown_in_turn;
+        end else if (shown_early) begin
+            turn_mode <= 1'b1;
+        end
+    end
+
+    // Lone element of the pair whose turn follows the presentation
+    wire [DEPTH-1:0] next_turn;
+    wire [DEPTH-1:0] next_valid;
+    wire [DEPTH-1:0] lower_next;
+    wire             single;
+    wire [DEPTH-1:0] held [0:1];
+
+    assign next_turn = priority_pair[0] ? rank[1] : rank[2];
+    assign next_valid = valid & next_turn;
+    assign lower_next[0] = 1'b0;
+
+    generate
+        for (e = 1; e < DEPTH; e = e + 1) begin : g_next_scan
+            assign lower_next[e] = lower_next[e-1] | next_valid[e-1];
+        end
+    endgenerate
+
+    assign single = |next_valid && !(|(next_valid & lower_next));
+
+    // Elements refused in the cycle before their pair's turn
+    reg  [DEPTH-1:0] late;
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            late <= {DEPTH{1'b0}};
+        end else begin
+            late <= (late | (shown_last & {DEPTH{!grant && shown_early}})) & ~write_select;
+        end
+    end
+
+    // In turn mode keep a lone element out of the cycle before its pair's
+    // turn. The owner of the pair presents it there, and the refusal would
+    // also cost the element its turn, because no element is shown two cycles
+    // in a row. Out of turn mode the four partitions present shifted pairs
+    // that do not meet, and holding the element back would cost a cycle.
+    // An element once refused in that cycle is kept out of it in any mode,
+    // since a grant out of turn can end the mode before the next turn.
+    assign held[0] = next_turn & ({DEPTH{shown_in_turn && single}} | late);
+    assign held[1] = next_turn & ({DEPTH{(turn_mode || shown_early) && single}} | late);
+
+    // Show a refused element again in the next cycle but one only when its
+    // pair holds the priority then. Otherwise a lone element repeats every
+    // other cycle, keeps its first parity and can miss every turn.
+    assign choice[0] = waiting & ~held[0];
+    assign choice[1] = (waiting & ~held[1]) | (refused_last & rank[0]);
 
     genvar c;
     generate
@@ -205,8 +311,6 @@
     // Presentation registers
     reg  [8:1]  select_slot;
     reg  [63:0] select_data;
-    reg         out_valid;
-    reg  [8:0]  out_slot;
     reg  [63:0] out_data;
     wire        out_clk;
     integer     n;
