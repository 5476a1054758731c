--- a/tb/gcu_tb.sv
+++ b/tb/gcu_tb.sv
@@ -25,6 +25,7 @@
 
   // Run settings
   string test_name = "workload";
+  string then_name = "";
   int unsigned seed = 1;
   real core_period = 1.25;
   real ring_period = 10.0;
@@ -34,7 +35,10 @@
   real run_limit_ns = 250000.0;
   int fabric_latency = 24;
   bit every_offset = 1'b0;
+  int rotation_phases = 4;
   string trace_stream = "";
+  string chosen_streams [$];
+  bit chosen_seen [$];
   longint trace_from = 0;
   longint trace_cycles = 60;
 
@@ -258,13 +262,21 @@
       return;
     end
     finished = 1'b1;
-    if (test_name == "workload") begin
+    if (test_name == "workload" && chosen_streams.size() == 0) begin
       $display("FIGURE %sunit_stride_epc %s", figure_prefix, rate_text(unit_stride_epc));
       $display("FIGURE %smerged_stride_epc %s", figure_prefix, rate_text(merged_stride_epc));
       $display("FIGURE %sscattered_epc %s", figure_prefix, rate_text(scattered_epc));
       foreach (figure_names[number]) begin
         $display("FIGURE %s%s %s", figure_prefix, figure_names[number], rate_text(figure_values[number]));
       end
+    end else if (test_name == "workload") begin
+      // Print no class figure for a run of chosen streams, since it would not be the lowest over the class
+      progress("no goal figure: +streams runs only some streams of the workload");
+      foreach (figure_names[number]) begin
+        if (figure_values[number] != NO_RATE) begin
+          $display("FIGURE %s%s %s", figure_prefix, figure_names[number], rate_text(figure_values[number]));
+        end
+      end
     end
     $display("FIGURE %scycles %0d", figure_prefix, core_cycle);
     if (error_count == 0) begin
@@ -613,6 +625,7 @@
   // Generator stalls of the current run: all, then steering, credit, ROB and index
   longint stall_count [5] = '{default: 0};
   longint run_start_cycle = 0;
+  int run_phase = 0;
   bit trace_armed = 1'b0;
   bit trace_seen = 1'b0;
   bit [33:0] issued_region = '0;
@@ -1784,9 +1797,11 @@
     endfunction
   endclass
 
-  // Longest fabric round trip at the goal rate, by the specification's table. Stride 32 from 32 bytes past a block puts its
-  // first and last elements alone in blocks 128 apart, which one channel serves, so that channel takes 33 requests an
-  // operation at one a cycle and no round trip gives the goal rate. Such a stream gets 0 and no goal.
+  // Longest fabric round trip at the goal rate, by the specification's table, which gives for each stride and offset past a
+  // block the longest round trip up to which the workload reads the goal rate with no idle cycle in all four rotation phases at
+  // every round trip from 24 cycles. Stride 32 from 32 bytes past a block puts its first and last elements alone in blocks 128
+  // apart, which one channel serves, so that channel takes 33 requests an operation at one a cycle and no round trip gives the
+  // goal rate. Such a stream gets 0 and no goal.
   function automatic int longest_round_trip(stream_kind_t kind, longint stride, int offset);
     if (kind != STREAM_STRIDED) begin
       return 60;
@@ -1794,7 +1809,7 @@
     case (stride)
       8: return 37;
       16: return offset == 16 || offset == 24 ? 38 : 39;
-      24: return 41;
+      24: return offset == 48 ? 40 : 41;
       32: return offset < 32 ? 43 : 0;
       default: return 0;
     endcase
@@ -2152,8 +2167,8 @@
     end
     exact_begin();
 
-    // Start every run in one phase of the bank-pair rotation, which turns every cycle from the core reset
-    while ((core_cycle - core_release_cycle) % 4 != 0) begin
+    // Start both runs of a stream in one phase of the bank-pair rotation, which turns every cycle from the core reset
+    while ((core_cycle - core_release_cycle) % 4 != run_phase) begin
       @(posedge core_clk);
     end
     wb_elements = 0;
@@ -2199,47 +2214,81 @@
     end
   endtask
 
+  // Streams of +streams, by whole name or by a leading part that ends before an underscore
+  function automatic bit chosen(string name);
+    bit found = chosen_streams.size() == 0;
+    foreach (chosen_streams[number]) begin
+      string entry = chosen_streams[number];
+      if (name == entry || (name.len() > entry.len() && name.substr(0, entry.len() - 1) == entry && name[entry.len()] == "_")) begin
+        chosen_seen[number] = 1'b1;
+        found = 1'b1;
+      end
+    end
+    return found;
+  endfunction
+
   // Sustained rate: the difference in elements over the difference in cycles, between runs that share their ends, so that a fixed
-  // latency and the drain cancel
+  // latency and the drain cancel. Both runs start in one phase of the bank-pair rotation, and a stream of the rate tables is run in
+  // each of rotation_phases phases with the same operations, so that its first block meets every channel's turn. Its rate is the
+  // lowest over the phases, and an idle cycle in any phase fails a stream with a goal.
   task automatic sustained_rate(Stream stream, output longint rate);
     op_list_t shorter;
     op_list_t longer;
     string fault;
     string idle_text;
+    string idle_phases;
     longint idle_total;
     longint short_elements;
     longint short_cycles;
     longint long_elements;
     longint long_cycles;
+    longint phase_rate;
     bit [63:0] draw_state;
     bit [63:0] resume_state;
+    int phases;
 
-    // Draw both runs from one random state of their own
+    // Draw both runs from one random state of their own, again in each phase
     draw_state = rng.next();
     resume_state = rng.state;
-    rng.state = draw_state;
-    shorter = stream_ops(stream, STREAM_OPS);
-    longer = longer_ops(stream, draw_state);
-    rng.state = resume_state;
-    fault = ends_fault(stream, shorter, longer);
-    if (fault != "") begin
-      report_error($sformatf("%s: %s", stream.name, fault));
+    rate = NO_RATE;
+    if (!chosen(stream.name)) begin
+      return;
     end
-
-    timed_run(stream, shorter, 0, 0, short_elements, short_cycles, idle_total, idle_text);
-    timed_run(stream, longer, STREAM_OPS / 2, STREAM_OPS, long_elements, long_cycles, idle_total, idle_text);
-    rate = 0;
-    if (long_cycles <= short_cycles || long_elements <= short_elements) begin
-      report_error($sformatf("%s: %0d elements in %0d cycles and %0d in %0d give no rate", stream.name, short_elements, short_cycles, long_elements, long_cycles));
-    end else begin
-      rate = rate_milli(long_elements - short_elements, long_cycles - short_cycles);
+    phases = stream.stride <= 32 ? rotation_phases : 1;
+    idle_phases = "";
+    for (int phase = 0; phase < phases; phase++) begin
+      rng.state = draw_state;
+      shorter = stream_ops(stream, STREAM_OPS);
+      longer = longer_ops(stream, draw_state);
+      rng.state = resume_state;
+      fault = ends_fault(stream, shorter, longer);
+      if (fault != "") begin
+        report_error($sformatf("%s: %s", stream.name, fault));
+      end
+
+      run_phase = phase;
+      timed_run(stream, shorter, 0, 0, short_elements, short_cycles, idle_total, idle_text);
+      timed_run(stream, longer, STREAM_OPS / 2, STREAM_OPS, long_elements, long_cycles, idle_total, idle_text);
+      phase_rate = 0;
+      if (long_cycles <= short_cycles || long_elements <= short_elements) begin
+        report_error($sformatf("%s: %0d elements in %0d cycles and %0d in %0d give no rate", stream.name, short_elements, short_cycles, long_elements, long_cycles));
+      end else begin
+        phase_rate = rate_milli(long_elements - short_elements, long_cycles - short_cycles);
+      end
+      progress($sformatf("%s: rotation phase %0d: %0d elements in %0d cycles, %0d in %0d, %s elements per cycle sustained, %s", stream.name, phase,
+                         short_elements, short_cycles, long_elements, long_cycles, rate_text(phase_rate), idle_text));
+      if (stream.goal && idle_total != 0 && fabric_latency > stream.limit) begin
+        progress($sformatf("%s: idle cycles are not judged past the stream's longest round trip of %0d cycles", stream.name, stream.limit));
+      end else if (stream.goal && idle_total != 0) begin
+        idle_phases = {idle_phases, idle_phases == "" ? "" : ",", $sformatf("%0d", phase)};
+      end
+      rate = lowest(rate, phase_rate);
     end
-    progress($sformatf("%s: %0d elements in %0d cycles, %0d in %0d, %s elements per cycle sustained, %s", stream.name, short_elements, short_cycles,
-                       long_elements, long_cycles, rate_text(rate), idle_text));
-    if (stream.goal && idle_total != 0 && fabric_latency > stream.limit) begin
-      progress($sformatf("%s: idle cycles are not judged past the stream's longest round trip of %0d cycles", stream.name, stream.limit));
-    end else if (stream.goal && idle_total != 0) begin
-      idle_streams.push_back(stream.name);
+    if (idle_phases != "") begin
+      idle_streams.push_back($sformatf("%s in rotation phases %s", stream.name, idle_phases));
+    end
+    if (phases > 1) begin
+      progress($sformatf("%s: %s elements per cycle, the lowest of %0d rotation phases", stream.name, rate_text(rate), phases));
     end
     add_figure({stream.name, "_epc"}, rate);
   endtask
@@ -2278,7 +2327,7 @@
     int offsets [7] = '{8, 16, 24, 32, 40, 48, 56};
     set_fabric(100, fabric_latency, fabric_latency, 1'b1);
     set_drivers(0, 0, 0);
-    progress($sformatf("fabric round trip %0d cycles", fabric_latency));
+    progress($sformatf("fabric round trip %0d cycles, %0d rotation phases for each stream up to stride 32", fabric_latency, rotation_phases));
     if (PROBES) begin
       stall_self_test();
     end else begin
@@ -2357,6 +2406,11 @@
     if (trace_stream != "" && !trace_seen) begin
       report_error($sformatf("+trace=%s names no stream of the workload", trace_stream));
     end
+    foreach (chosen_streams[number]) begin
+      if (!chosen_seen[number]) begin
+        report_error($sformatf("+streams: %s names no stream of the workload", chosen_streams[number]));
+      end
+    end
 
     // An idle cycle at the goal rate is never made up; the run fails only here, so that every stream's figure is printed
     foreach (idle_streams[number]) begin
@@ -2896,60 +2950,69 @@
     return missed;
   endfunction
 
-  // Return lane 1 of partition 0 backed up behind refusals. Channels 0 and 1 each return a string of blocks with one element of
-  // bank 0 and one of bank 1, so both partitions ask for pair 0 on both lanes. Partition 1 wins pair 0 only in the cycles in
-  // which it holds the priority (rotation 3 for pair 0) and partition 0 in the other three, where it owns the pair or comes
-  // first after the owner. Partition 0 is therefore refused once in every four cycles, its lanes fill up from the walker at one
-  // element a cycle, and after a refusal the next choice is made among all its elements of pair 0 in rank 3 (pair p xor 1).
-  // With 24 blocks the lane comes to hold seven elements, and at one such choice the oldest sits in entry 6. The order and
-  // cycle of every grant, the writeback cycle of every row and the REFUSED count follow from the rules of Return lanes and of
-  // the reorder buffer's arbiter, which the return-path model applies cycle by cycle. An element presented in cycle r is
-  // granted at its end, and its row is written back in r + 4, or one cycle after the row before it if that is later.
-  task automatic lane_refusal_phase();
+  // Measure the rotation phase. Four partitions present banks 0 and 1 in one cycle, and each phase grants them in another
+  // order, so it gives other beat cycles. Exactly one phase must fit.
+  task automatic phase_probe(string label, bit [47:0] origin, output int phase, output int refusals);
     ReturnModel calibration;
-    ReturnModel returns;
     longint expected [$];
-    longint faulty [$];
-    int faulty_refusals;
     int rows;
-    int phase;
-    int calibration_refusals;
-    int missed;
-    int fault_missed;
-    progress("return lane 1 of partition 0 after refusals");
-    set_fabric(100, 24, 24, 1'b1);
-    set_drivers(0, 0, 0);
-    drain();
-    check_counters("before the lane refusals");
-
-    // Measure the rotation phase. Four partitions present banks 0 and 1 in one cycle, and the rounds two cycles apart grant
-    // the owner of pair 0 and then the partitions two, one and three places after it, so each phase gives other beat cycles.
     calibration = new();
-    held_blocks(48'h0000_005A_0000, '{1, 1, 1, 1}, '{2}, 0, -1, calibration, rows);
+    held_blocks(origin, '{1, 1, 1, 1}, '{2}, 0, -1, calibration, rows);
     phase = -1;
-    calibration_refusals = 0;
+    refusals = 0;
     for (int candidate = 0; candidate < 4; candidate++) begin
       if (!calibration.run(candidate, 1'b0)) begin
-        report_error("lane refusals: the return-path model did not grant every element of the phase probe");
+        report_error($sformatf("%s: the return-path model did not grant every element of the phase probe", label));
+        phase = -1;
         return;
       end
       calibration.writeback_cycles(rows, expected);
       if (beats_missed(expected) == 0) begin
         if (phase >= 0) begin
-          report_error("lane refusals: the phase probe fits two rotation phases");
+          report_error($sformatf("%s: the phase probe fits two rotation phases", label));
         end
         phase = candidate;
-        calibration_refusals = calibration.refusals;
+        refusals = calibration.refusals;
       end
     end
     if (phase < 0) begin
-      report_error($sformatf("lane refusals: the phase probe's %0d beats fit no rotation phase", wb_event_cycle.size()));
+      report_error($sformatf("%s: the phase probe's %0d beats fit no rotation phase", label, wb_event_cycle.size()));
+    end
+  endtask
+
+  // Return lane 1 of partition 0 backed up behind refusals. Channels 0 and 1 each return 16 blocks with one element of bank 0
+  // and one of bank 1, so both partitions ask for pair 0 on both lanes. Partition 1 wins pair 0 only in the cycles in which
+  // it holds the priority (rotation 3 for pair 0) and partition 0 in the other three, where it owns the pair or comes first
+  // after the owner. Partition 0 is therefore refused once in every four cycles and its lanes fill up from the walker at one
+  // element a cycle. A refused element of partition 0 is not in its pair's turn two cycles later, so it waits, and that
+  // choice is made among its other elements of pair 0 in rank 3 (pair p xor 1). With the responses let go in rotation 0 the
+  // oldest of them sits in entry 6 at some of these choices. The order and cycle of every grant, the writeback cycle of every
+  // row and the REFUSED count follow from the rules of Return lanes and of the reorder buffer's arbiter, which the
+  // return-path model applies cycle by cycle. An element presented in cycle r is granted at its end, and its row is written
+  // back in r + 4, or one cycle after the row before it if that is later.
+  task automatic lane_refusal_phase();
+    ReturnModel returns;
+    longint expected [$];
+    longint faulty [$];
+    int faulty_refusals;
+    int rows;
+    int phase;
+    int calibration_refusals;
+    int missed;
+    int fault_missed;
+    progress("return lane 1 of partition 0 after refusals");
+    set_fabric(100, 24, 24, 1'b1);
+    set_drivers(0, 0, 0);
+    drain();
+    check_counters("before the lane refusals");
+    phase_probe("lane refusals", 48'h0000_005A_0000, phase, calibration_refusals);
+    if (phase < 0) begin
       return;
     end
 
     // Back up partition 0 behind partition 1
     returns = new();
-    held_blocks(48'h0000_005B_0000, '{24, 16, 0, 0}, '{2}, phase, -1, returns, rows);
+    held_blocks(48'h0000_005B_0000, '{16, 16, 0, 0}, '{2}, phase, 0, returns, rows);
 
     // See that the case can tell: a lane 1 that leaves entry 6 out after a refusal must give other beats or refusals
     if (!returns.run(phase, 1'b1)) begin
@@ -3052,6 +3115,136 @@
     check_counters("after the look-ahead case");
   endtask
 
+  // A row of one bank-0 element on channel 0, the oldest, with 20 younger one-element rows of bank 0 on each of channels 1 to 3,
+  // the responses held and let go together in each of the four rotation phases. Partition 0 wins bank 0 only in the turn of
+  // pair 0, and in every other cycle another partition takes it. Its element is presented in a + 6 at the earliest after its
+  // response is captured at edge a, a refused element is presented in its pair's turn within four cycles of the refusal, so by
+  // a + 11, and a row is written back four cycles after its element is granted. The oldest row is therefore written back by
+  // a + 15, where a lane that keeps the parity of its first presentation leaves it behind all 60 younger rows.
+  localparam int LONE_ROW_LIMIT = 15;
+
+  task automatic test_return_turn();
+    ReturnModel returns;
+    int rows;
+    longint response;
+    longint delay;
+    string late [$];
+    set_fabric(100, 24, 24, 1'b1);
+    set_drivers(0, 0, 0);
+    for (int rotation = 0; rotation < 4; rotation++) begin
+      returns = new();
+      held_blocks(48'h0000_005D_0000 + 48'(rotation) * 48'h0001_0000, '{1, 20, 20, 20}, '{1}, 0, rotation, returns, rows);
+      if (fabric[0].log_cycle.size() != 1 || wb_event_cycle.size() == 0) begin
+        report_error($sformatf("lone row, release in rotation %0d: %0d responses on channel 0 and %0d writeback beats", rotation, fabric[0].log_cycle.size(), wb_event_cycle.size()));
+        continue;
+      end
+      response = fabric[0].log_cycle[0];
+      delay = wb_event_cycle[0] - response;
+      progress($sformatf("lone row, release in rotation %0d: oldest row written back %0d cycles after its response, the last of %0d rows after %0d", rotation,
+                         delay, rows, wb_event_cycle[wb_event_cycle.size() - 1] - response));
+      if (delay > LONE_ROW_LIMIT) begin
+        late.push_back($sformatf("lone row, release in rotation %0d: the oldest row was written back %0d cycles after its response, later than %0d", rotation, delay, LONE_ROW_LIMIT));
+      end
+    end
+    check_counters("after the lone rows");
+
+    // Fail only after every rotation has printed its figure
+    foreach (late[number]) begin
+      report_error(late[number]);
+    end
+  endtask
+
+  // Cycles from the acceptance of a gather of indices 0 and 64 to the request of element 0, which is alone in its block
+  // without a mark, so that the merge reach alone closes its entry
+  task automatic lone_gather(bit [47:0] base, output longint delay);
+    Op op;
+    int channel;
+    channel = int'(channel_of(base));
+    op = indexed_op(base, 0, 2);
+    op.index[0] = 64'd0;
+    op.index[1] = 64'd64;
+    req_event_cycle[channel].delete();
+    push_op(op);
+    drain();
+    if (req_event_cycle[channel].size() != 1) begin
+      report_error($sformatf("lone gather at 0x%0h: %0d requests on channel %0d, expected 1", base, req_event_cycle[channel].size(), channel));
+      delay = -1;
+      return;
+    end
+    delay = req_event_cycle[channel][0] - op.accept_cycle;
+  endtask
+
+  // The core copy of CFG acts as reach 12 after a core reset, inside a ring reset and alone, as after a write of 12
+  task automatic test_reach_reset();
+    longint reference;
+    longint delay;
+    longint longer;
+    bit [47:0] base;
+    string wrong [$];
+    set_fabric(100, 24, 24, 1'b1);
+    set_drivers(0, 0, 0);
+    base = 48'h0000_0071_0000;
+
+    // Measure reach 12 and 16 after writes
+    ring_write(REG_CFG, CFG_RESET);
+    ring_applied();
+    lone_gather(base, reference);
+    ring_write(REG_CFG, 32'd16);
+    ring_applied();
+    lone_gather(base + 48'h100, longer);
+    progress($sformatf("lone gather: request %0d cycles after acceptance at reach 12, %0d at reach 16", reference, longer));
+    if (longer != reference + 4) begin
+      wrong.push_back($sformatf("lone gather: reach 16 gives %0d cycles against %0d at reach 12, so the case cannot tell them apart", longer, reference));
+    end
+    ring_write(REG_CFG, CFG_RESET);
+    ring_applied();
+
+    // Core reset inside a ring reset of about 3 us, with the gather in the first cycles after op_ready rises
+    progress("core reset inside a ring reset");
+    start_ring_reset(int'(3000.0 / ring_period));
+    ring_cycles(20);
+    start_core_reset(core_reset_length);
+    wait_core_release();
+    lone_gather(base + 48'h200, delay);
+    progress($sformatf("lone gather after the core reset, ring still in reset: request after %0d cycles", delay));
+    if (delay != reference) begin
+      wrong.push_back($sformatf("core reset in a ring reset: the lone element was requested after %0d cycles, reach 12 gives %0d", delay, reference));
+    end
+    wait_ring_release();
+    wait_ring_ready();
+    ring_cycles(17);
+    lone_gather(base + 48'h300, delay);
+    progress($sformatf("lone gather after the ring reset: request after %0d cycles", delay));
+    if (delay != reference) begin
+      wrong.push_back($sformatf("after the ring reset: the lone element was requested after %0d cycles, reach 12 gives %0d", delay, reference));
+    end
+
+    // Core reset alone, twice, because the resend of CFG after each one turns the ring's request toggle and the acknowledge
+    // resets to 0
+    for (int round = 0; round < 2; round++) begin
+      progress($sformatf("core reset alone, round %0d", round));
+      start_core_reset(core_reset_length);
+      wait_core_release();
+      lone_gather(base + 48'h400 + 48'(round) * 48'h100, delay);
+      progress($sformatf("lone gather after the core reset: request after %0d cycles", delay));
+      if (delay != reference) begin
+        wrong.push_back($sformatf("core reset alone, round %0d: the lone element was requested after %0d cycles, reach 12 gives %0d", round, delay, reference));
+      end
+      ring_cycles(17);
+      lone_gather(base + 48'h600 + 48'(round) * 48'h100, delay);
+      progress($sformatf("lone gather 16 ring cycles later: request after %0d cycles", delay));
+      if (delay != reference) begin
+        wrong.push_back($sformatf("core reset alone, round %0d, 16 ring cycles later: the lone element was requested after %0d cycles, reach 12 gives %0d", round, delay, reference));
+      end
+    end
+    read_all_registers("after the resets");
+
+    // Fail only after every case has printed its figure
+    foreach (wrong[number]) begin
+      report_error(wrong[number]);
+    end
+  endtask
+
   task automatic test_mixed();
     bit [31:0] value;
     set_drivers(0, 0, 0);
@@ -3203,6 +3396,9 @@
 
   task automatic test_core_reset();
     bit [31:0] value;
+    int phase;
+    int release_phase;
+    int refusals;
     set_drivers(10, 20, 30);
     junk_fields = 1'b1;
 
@@ -3238,39 +3434,54 @@
     ring_read_range(REG_REFUSED, 32'd0, 32'd0, value);
     ring_read_range(REG_EVICT, 32'd0, 32'd0, value);
 
-    // Partitions that present one bank-0 and one bank-1 element in the same cycle: each round grants one lane per bank and the rest
-    // present again two cycles later, so k partitions are refused k(k-1) times. A core reset before each case gives every partition
-    // the same state, so that their responses reach the lanes in the same cycle.
+    // Partitions that present one bank-0 and one bank-1 element in the same cycle. Each bank grants one lane a cycle, and a
+    // refused element is presented again two cycles later in its pair's turn and three cycles later otherwise, so the REFUSED
+    // count depends on the rotation in which the responses arrive, and the return-path model gives it with every grant. A
+    // core reset before each case gives every partition the same state, so that their responses reach the lanes in the same
+    // cycle. The rotation starts at 0 after every core reset, so the phase measured once after a core reset, counted from
+    // its release, holds after each of the others. The cases are let go in different rotations.
     progress("bank conflicts of two to four partitions after a core reset, counted");
     set_fabric(100, 24, 24, 1'b1);
     set_drivers(0, 0, 0);
-    for (int subset = 0; subset < 6; subset++) begin
+    drain();
+    start_core_reset(core_reset_length);
+    wait_core_release();
+    ring_cycles(17);
+    phase_probe("bank conflicts", 48'h0000_0078_0000, phase, refusals);
+    release_phase = int'((longint'(phase) + core_release_cycle) % 4);
+    for (int subset = 0; subset < 6 && phase >= 0; subset++) begin
       int channels [6] = '{3, 12, 9, 7, 14, 15};
+      int counts [4];
       int partitions;
+      int rows;
+      ReturnModel returns;
+      longint expected [$];
       partitions = $countones(channels[subset]);
       drain();
       start_core_reset(core_reset_length);
       wait_core_release();
       ring_cycles(17);
+      phase = int'((longint'(release_phase) + 4 - core_release_cycle % 4) % 4);
       for (int channel = 0; channel < 4; channel++) begin
-        if (channels[subset][channel]) begin
-          fabric[channel].hold = 1'b1;
-          push_op(strided_op(block_on_channel(48'h0000_0079_0000, subset, channel, 0), 8, 2));
-        end
+        counts[channel] = int'(channels[subset][channel]);
       end
-      for (int channel = 0; channel < 4; channel++) begin
-        if (channels[subset][channel]) begin
-          wait_outstanding(channel, 1, "held response");
-        end
+      returns = new();
+      held_blocks(48'h0000_0079_0000 + 48'(subset) * 48'h1000, counts, '{2}, phase, subset % 4, returns, rows);
+      if (!returns.run(phase, 1'b0)) begin
+        report_error($sformatf("bank conflicts: the return-path model did not grant every element of %0d partitions", partitions));
+        continue;
       end
-      // Release after the fabric latency has passed, so that every held response leaves at once
-      core_cycles(30 + subset);
-      for (int channel = 0; channel < 4; channel++) begin
-        fabric[channel].hold = 1'b0;
+      returns.writeback_cycles(rows, expected);
+      foreach (expected[row]) begin
+        if (row >= wb_event_cycle.size() || wb_event_cycle[row] != expected[row]) begin
+          report_error($sformatf("bank conflicts: %0d partitions, row %0d written back in cycle %0d, the rules give %0d", partitions, row,
+                                 row < wb_event_cycle.size() ? wb_event_cycle[row] - wb_event_cycle[0] : -1, expected[row] - expected[0]));
+        end
       end
-      drain();
+      progress($sformatf("bank conflicts: %0d partitions let go in rotation %0d, rotation phase %0d, %0d refusals by the rules", partitions, subset % 4,
+                         phase, returns.refusals));
       refused_rule = 3;
-      refused_expect = 32'(partitions * (partitions - 1));
+      refused_expect = 32'(returns.refusals);
       check_counters($sformatf("%0d partitions on banks 0 and 1", partitions));
     end
 
@@ -3624,12 +3835,28 @@
     check_counters("ring");
   endtask
 
+  function automatic void split_list(string list);
+    int start = 0;
+    for (int place = 0; place <= list.len(); place++) begin
+      if (place == list.len() || list[place] == ",") begin
+        if (place > start) begin
+          chosen_streams.push_back(list.substr(start, place - 1));
+          chosen_seen.push_back(1'b0);
+        end
+        start = place + 1;
+      end
+    end
+  endfunction
+
   // Run settings from the command line
   task automatic read_settings();
     real value;
     int number;
+    string list;
     if ($value$plusargs("test=%s", test_name)) begin
     end
+    if ($value$plusargs("then=%s", then_name)) begin
+    end
     if ($value$plusargs("seed=%d", number)) begin
       seed = number;
     end
@@ -3648,6 +3875,18 @@
     if ($value$plusargs("figure_prefix=%s", figure_prefix)) begin
     end
 
+    // Rotation phases of each rate stream, each of which lengthens the workload by the whole of it
+    if ($value$plusargs("phases=%d", number)) begin
+      rotation_phases = number;
+    end
+    if (rotation_phases < 1 || rotation_phases > 4) begin
+      report_error($sformatf("+phases=%0d is outside 1 to 4", rotation_phases));
+      rotation_phases = 4;
+    end
+    if (test_name == "workload") begin
+      run_limit_ns = real'(rotation_phases) * run_limit_ns;
+    end
+
     // Run the merged strides at every 8-byte offset past a block, which doubles the workload's length
     if ($test$plusargs("every_offset")) begin
       every_offset = 1'b1;
@@ -3661,6 +3900,17 @@
         report_error($sformatf("+trace follows a stream of the workload, not of the %s run", test_name));
       end
     end
+    // Streams to run, a comma-separated list of names or leading parts of names
+    if ($value$plusargs("streams=%s", list)) begin
+      split_list(list);
+      if (test_name != "workload") begin
+        report_error($sformatf("+streams picks streams of the workload, not of the %s run", test_name));
+      end
+      if (chosen_streams.size() == 0) begin
+        report_error("+streams names no stream");
+      end
+      progress($sformatf("only the streams %s run", list));
+    end
     if ($value$plusargs("trace_from=%d", number)) begin
       trace_from = number;
     end
@@ -3684,6 +3934,23 @@
     finish_run();
   endtask
 
+  task automatic run_test(string name);
+    case (name)
+      "workload": test_workload();
+      "strided": test_strided();
+      "indexed": test_indexed();
+      "mixed": test_mixed();
+      "random": test_random();
+      "core_reset": test_core_reset();
+      "ring_reset": test_ring_reset();
+      "reset_sweep": test_reset_sweep();
+      "ring": test_ring();
+      "return_turn": test_return_turn();
+      "reach_reset": test_reach_reset();
+      default: report_error($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   initial begin
     $timeformat(-9, 1, " ns", 0);
     read_settings();
@@ -3711,18 +3978,15 @@
     wait_ring_ready();
     progress("out of reset");
 
-    case (test_name)
-      "workload": test_workload();
-      "strided": test_strided();
-      "indexed": test_indexed();
-      "mixed": test_mixed();
-      "random": test_random();
-      "core_reset": test_core_reset();
-      "ring_reset": test_ring_reset();
-      "reset_sweep": test_reset_sweep();
-      "ring": test_ring();
-      default: report_error($sformatf("unknown test %s", test_name));
-    endcase
+    run_test(test_name);
+
+    // Second part of the run, from the state that the first leaves
+    if (then_name != "") begin
+      drain();
+      test_name = then_name;
+      progress("second part of the run");
+      run_test(then_name);
+    end
     drain();
     ring_quiet();
     finish_run();
--- a/tb/gcu_tb_pkg.sv
+++ b/tb/gcu_tb_pkg.sv
@@ -932,6 +932,9 @@
     int shown [8];
     int shown_last [8];
     bit granted [8];
+    bit shown_in_turn [8];
+    bit shown_early [8];
+    bit turn_mode [8];
     int incoming [8];
     int walk_position [8];
     int walk_first [8][$];
@@ -1047,24 +1050,45 @@
       return taken;
     endfunction
 
-    // Oldest element of the best rank against pair p, leaving out the one shown now and the one shown last cycle if granted.
-    // With drop_six set, lane 1 leaves entry 6 out of ranks 3 and 4 after a cycle without a grant (a faulty lane, for the
-    // self-test of a phase).
+    // Whether the element shown last cycle may be shown again next cycle, at the given rank. A refused element comes back
+    // in the next cycle but one only in its pair's turn, and otherwise waits at least one cycle more.
+    function bit shown_again(int lane, int rank);
+      return !granted[lane] && rank == 0;
+    endfunction
+
+    // Oldest element of the best rank against pair p, leaving out the one shown now and the one shown last cycle unless
+    // shown_again allows it. In turn mode, as the last grant or refusal leaves it, the lone element of pair p + 1 is left out
+    // too. With drop_six set, lane 1 leaves entry 6 out of ranks 3 and 4 after a cycle without a grant (a faulty lane, for
+    // the self-test of a phase).
     function int choose(int lane, int pair, bit drop_six);
       int order [4];
+      int next_pair;
+      int mates;
+      bit hold;
       order = '{pair, pair ^ 3, pair ^ 1, pair ^ 2};
+      next_pair = (pair + 1) % 4;
+      mates = 0;
+      for (int entry = 0; entry < RETURN_DEPTH; entry++) begin
+        if (entry_valid[lane][entry] && element_bank[entry_element[lane][entry]] / 2 == next_pair) begin
+          mates++;
+        end
+      end
+      hold = mates == 1 && (granted[lane] ? shown_in_turn[lane] : (turn_mode[lane] || shown_early[lane]));
       for (int rank = 0; rank < 4; rank++) begin
         int best;
         bit found;
         best = -1;
         found = 0;
         for (int entry = 0; entry < RETURN_DEPTH; entry++) begin
-          if (!entry_valid[lane][entry] || entry == shown[lane] || (entry == shown_last[lane] && granted[lane])) begin
+          if (!entry_valid[lane][entry] || entry == shown[lane] || (entry == shown_last[lane] && !shown_again(lane, rank))) begin
             continue;
           end
           if (element_bank[entry_element[lane][entry]] / 2 != order[rank]) begin
             continue;
           end
+          if (hold && order[rank] == next_pair) begin
+            continue;
+          end
           found = 1;
           if (drop_six && lane % 2 == 1 && !granted[lane] && rank >= 2 && entry == 6) begin
             continue;
@@ -1101,6 +1125,9 @@
         shown[lane] = -1;
         shown_last[lane] = -1;
         granted[lane] = 0;
+        shown_in_turn[lane] = 0;
+        shown_early[lane] = 0;
+        turn_mode[lane] = 0;
         incoming[lane] = -1;
         walk_position[lane] = 0;
         walk_first[lane].delete();
@@ -1190,6 +1217,17 @@
           int accepted;
           int target;
           int held;
+          // Enter turn mode on a grant in the pair's turn or a refusal in the cycle before it, leave it on a grant out
+          // of turn or with the lane empty
+          if (free_entries(lane) == RETURN_DEPTH) begin
+            turn_mode[lane] = 0;
+          end else if (granted[lane]) begin
+            turn_mode[lane] = shown_in_turn[lane];
+          end else if (shown_early[lane]) begin
+            turn_mode[lane] = 1;
+          end
+          shown_in_turn[lane] = shown[lane] >= 0 && element_bank[entry_element[lane][shown[lane]]] / 2 == (lane / 2 + rotation(cycle, phase)) % 4;
+          shown_early[lane] = shown[lane] >= 0 && element_bank[entry_element[lane][shown[lane]]] / 2 == (lane / 2 + rotation(cycle + 1, phase)) % 4;
           accepted = granted[lane] ? shown_last[lane] : -1;
           target = -1;
           if (writing[lane] >= 0) begin
--- /dev/null
+++ b/tb/gcu_chan_ret_tb.sv
@@ -0,0 +1,221 @@
+// Return lane turn testbench
+
+`timescale 1ns/1ps
+
+// One partition with a lone element of bank 0, in each rotation phase, against an arbiter that grants a presentation only in the
+// turn of the element's pair
+module gcu_chan_ret_tb;
+  localparam int FABRIC_LATENCY = 24;
+  localparam int WAIT_LIMIT = 400;
+  localparam bit [47:0] BLOCK = 48'h0000_0123_4000;
+
+  logic core_clk = 1'b0;
+  logic core_rst_n = 1'b0;
+  logic [1:0] arr_valid = 2'b00;
+  logic [89:0] arr_addr = '0;
+  logic [17:0] arr_slot = '0;
+  logic [1:0] arr_end = 2'b00;
+  wire [1:0] arr_credit;
+  wire [1:0] ret_valid;
+  wire [17:0] ret_slot;
+  wire [127:0] ret_data;
+  logic [1:0] ret_grant = 2'b00;
+  logic [1:0] ret_pri = 2'b00;
+  wire evt_req;
+  wire evt_rsp;
+  wire evt_evict;
+  wire req_valid;
+  wire [47:0] req_addr;
+  wire [15:0] req_mask;
+  wire [5:0] req_id;
+  logic rsp_valid = 1'b0;
+  logic [5:0] rsp_id = '0;
+  logic [511:0] rsp_data = '0;
+  wire rsp_credit;
+  wire [3:0] scan_out;
+
+  gcu_chan dut (
+    .core_clk(core_clk),
+    .core_rst_n(core_rst_n),
+    .scan_en(1'b0),
+    .scan_in(4'd0),
+    .scan_out(scan_out),
+    .arr_valid(arr_valid),
+    .arr_addr(arr_addr),
+    .arr_slot(arr_slot),
+    .arr_end(arr_end),
+    .arr_credit(arr_credit),
+    .ret_valid(ret_valid),
+    .ret_slot(ret_slot),
+    .ret_data(ret_data),
+    .ret_grant(ret_grant),
+    .ret_pri(ret_pri),
+    .cfg_reach(6'd12),
+    .cfg_merge_off(1'b0),
+    .evt_req(evt_req),
+    .evt_rsp(evt_rsp),
+    .evt_evict(evt_evict),
+    .req_valid(req_valid),
+    .req_ready(1'b1),
+    .req_addr(req_addr),
+    .req_mask(req_mask),
+    .req_id(req_id),
+    .rsp_valid(rsp_valid),
+    .rsp_id(rsp_id),
+    .rsp_data(rsp_data),
+    .rsp_credit(rsp_credit)
+  );
+
+  real half_period = 0.625;
+  int errors = 0;
+
+  always #(half_period) core_clk = ~core_clk;
+
+  // Cycle count from the reset and the rotation phase under test
+  longint cycle = 0;
+  longint start = 0;
+  int phase = 0;
+  bit running = 1'b0;
+
+  // Presentations of lane 0 and what the arbiter did with them
+  longint first_shown = -1;
+  longint last_shown = -1;
+  longint granted_at = -1;
+  int shown_count = 0;
+  longint request_at = -1;
+  bit [5:0] request_id = '0;
+  bit [63:0] word = '0;
+
+  function automatic void fail(string text);
+    errors++;
+    $display("ERROR at %0t: rotation phase %0d: %s", $realtime, phase, text);
+  endfunction
+
+  // Pair holding the priority of this partition in cycle t, which turns every cycle from the reset
+  function automatic bit [1:0] turn(longint t);
+    return 2'((t - start + longint'(phase)) % 4);
+  endfunction
+
+  // Arbiter and fabric, one step at each rising edge: the cycle that ends here is 'cycle'
+  always @(posedge core_clk) begin
+    if (running) begin
+      if (ret_valid[0] === 1'b1) begin
+        bit in_turn;
+        in_turn = ret_slot[2:1] == turn(cycle);
+        if (ret_slot[8:0] !== 9'd0 || ret_data[63:0] !== word) begin
+          fail($sformatf("lane 0 presented slot %0d with data %016h, expected slot 0 with %016h", ret_slot[8:0], ret_data[63:0], word));
+        end
+        if (granted_at >= 0) begin
+          fail($sformatf("the element was presented in cycle %0d after its grant in cycle %0d", cycle, granted_at));
+        end
+        if (last_shown == cycle - 1) begin
+          fail($sformatf("the element was presented in cycles %0d and %0d in a row", last_shown, cycle));
+        end
+        if (first_shown < 0) begin
+          first_shown = cycle;
+        end
+        last_shown = cycle;
+        shown_count++;
+        if (in_turn) begin
+          granted_at = cycle;
+        end
+        ret_grant <= {1'b0, in_turn};
+      end else begin
+        ret_grant <= 2'b00;
+      end
+      if (ret_valid[1] === 1'b1) begin
+        fail("lane 1 presented an element, and the partition holds none of an odd bank");
+      end
+
+      // Requests and the response after a fixed latency
+      if (req_valid === 1'b1) begin
+        if (request_at >= 0) begin
+          fail("a second request");
+        end
+        if (req_addr !== BLOCK) begin
+          fail($sformatf("request for block %012h, expected %012h", req_addr, BLOCK));
+        end
+        request_at = cycle;
+        request_id = req_id;
+      end
+      rsp_valid <= request_at >= 0 && cycle == request_at + FABRIC_LATENCY - 1;
+      rsp_id <= request_id;
+      rsp_data <= {448'd0, word};
+    end
+    ret_pri <= turn(cycle + 3);
+    cycle <= cycle + 1;
+  end
+
+  // Give up after 20 us
+  initial begin
+    #20000.0;
+    $display("ERROR: the return lane run did not finish in 20 us");
+    $display("BENCH FAIL");
+    $finish;
+  end
+
+  initial begin
+    real period;
+    $timeformat(-9, 1, " ns", 0);
+    if ($value$plusargs("period_ns=%f", period)) begin
+      half_period = period / 2.0;
+    end
+    $display("[%0t] return lane turn: a lone element of bank 0 in four rotation phases, core_clk %0.3f ns", $realtime, 2.0 * half_period);
+    for (phase = 0; phase < 4; phase++) begin
+
+      // Reset the partition
+      running = 1'b0;
+      core_rst_n = 1'b0;
+      arr_valid = 2'b00;
+      repeat (12) @(posedge core_clk);
+      #0.1;
+      core_rst_n = 1'b1;
+      first_shown = -1;
+      last_shown = -1;
+      granted_at = -1;
+      shown_count = 0;
+      request_at = -1;
+      word = 64'hE1E0_0000_0000_0000 | 64'(phase);
+      start = cycle;
+      running = 1'b1;
+
+      // Send the lone element with its block-end mark on lane 0 once the partition takes inputs
+      repeat (4) @(posedge core_clk);
+      #0.1;
+      arr_valid = 2'b01;
+      arr_addr = {45'd0, BLOCK[47:3]};
+      arr_slot = 18'd0;
+      arr_end = 2'b01;
+      @(posedge core_clk);
+      #0.1;
+      arr_valid = 2'b00;
+      arr_end = 2'b00;
+
+      // Wait for the grant, then see that the element is not presented again
+      while (granted_at < 0 && (first_shown < 0 || cycle < first_shown + WAIT_LIMIT) && cycle < start + 200 + WAIT_LIMIT) begin
+        @(posedge core_clk);
+      end
+      repeat (16) @(posedge core_clk);
+      if (first_shown < 0) begin
+        fail("the element was never presented");
+      end else if (granted_at < 0) begin
+        fail($sformatf("the element was presented %0d times from cycle %0d and never in its pair's turn within %0d cycles", shown_count, first_shown, WAIT_LIMIT));
+      end else begin
+        $display("[%0t] rotation phase %0d: first presented in cycle %0d, granted in its pair's turn in cycle %0d after %0d presentations",
+                 $realtime, phase, first_shown, granted_at, shown_count);
+
+        // A refusal is seen in the cycle after the presentation, and the pair's turn comes once in every four cycles
+        if (granted_at > first_shown + 5) begin
+          fail($sformatf("granted in cycle %0d, more than four cycles after its first refusal in cycle %0d", granted_at, first_shown + 1));
+        end
+      end
+    end
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("%0d errors", errors);
+      $display("BENCH FAIL");
+    end
+    $finish;
+  end
+endmodule
