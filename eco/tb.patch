--- a/tb/gcu_tb.sv
+++ b/tb/gcu_tb.sv
@@ -31,8 +31,9 @@
   real ring_phase = 0.0;
   int core_reset_length = 32;
   int ring_reset_length = 4;
-  real run_limit_ns = 200000.0;
+  real run_limit_ns = 250000.0;
   int fabric_latency = 24;
+  bit every_offset = 1'b0;
   string trace_stream = "";
   longint trace_from = 0;
   longint trace_cycles = 60;
@@ -1777,11 +1778,28 @@
     longint stride;
     longint step;
     bit goal;
+    int limit;
 
     function new();
     endfunction
   endclass
 
+  // Longest fabric round trip at the goal rate, by the specification's table. Stride 32 from 32 bytes past a block puts its
+  // first and last elements alone in blocks 128 apart, which one channel serves, so that channel takes 33 requests an
+  // operation at one a cycle and no round trip gives the goal rate. Such a stream gets 0 and no goal.
+  function automatic int longest_round_trip(stream_kind_t kind, longint stride, int offset);
+    if (kind != STREAM_STRIDED) begin
+      return 60;
+    end
+    case (stride)
+      8: return 37;
+      16: return offset == 16 || offset == 24 ? 38 : 39;
+      24: return 41;
+      32: return offset < 32 ? 43 : 0;
+      default: return 0;
+    endcase
+  endfunction
+
   function automatic Stream make_stream(string name, stream_kind_t kind, stream_place_t place, bit [47:0] base, longint stride, longint step);
     Stream stream;
     stream = new();
@@ -1791,7 +1809,8 @@
     stream.base = base;
     stream.stride = stride;
     stream.step = step;
-    stream.goal = 1'b1;
+    stream.limit = longest_round_trip(kind, stride, int'(base[5:0]));
+    stream.goal = stream.limit > 0;
     return stream;
   endfunction
 
@@ -2217,7 +2236,9 @@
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
@@ -2253,7 +2274,8 @@
     longint by_place [3];
     string place_names [3] = '{"consecutive", "repeated", "straddling"};
     longint large_strides [5] = '{128, 256, 512, 4096, 16384};
-    int offsets [2] = '{8, 40};
+    int merged_offsets [$];
+    int offsets [7] = '{8, 16, 24, 32, 40, 48, 56};
     set_fabric(100, fabric_latency, fabric_latency, 1'b1);
     set_drivers(0, 0, 0);
     progress($sformatf("fabric round trip %0d cycles", fabric_latency));
@@ -2272,14 +2294,15 @@
     streams.push_back(make_stream("unit_stride_repeated", STREAM_STRIDED, PLACE_INSIDE, 48'h0000_0200_0040, 8, 0));
     streams.push_back(make_stream("unit_stride_straddling", STREAM_STRIDED, PLACE_STRADDLING, 48'h0000_0000_3C40, 8, 0));
 
-    // Unit stride 8 and 40 bytes past a block, consecutive and repeated
+    // Unit stride at every 8-byte offset past a block, consecutive and repeated
     foreach (offsets[number]) begin
       streams.push_back(make_stream($sformatf("unit_stride_offset_%0d_consecutive", offsets[number]), STREAM_STRIDED, PLACE_CONSECUTIVE, 48'h0000_0900_0000 + 48'(number) * 48'h0010_0000 + 48'(offsets[number]), 8, 2048));
       streams.push_back(make_stream($sformatf("unit_stride_offset_%0d_repeated", offsets[number]), STREAM_STRIDED, PLACE_INSIDE, 48'h0000_0A00_0000 + 48'(number) * 48'h0010_0000 + 48'(offsets[number]), 8, 0));
     end
     class_rate(streams, unit_stride_epc);
 
-    // Merged strides 8 bytes past a 256-byte boundary in the same three places, and 16 and 24 at 40 bytes past a block
+    // Merged strides 8 bytes past a 256-byte boundary in the same three places, consecutive and repeated at 40 bytes past a
+    // block for strides 16 and 24, at the offsets that shorten stride 16's round trip, and at 32 bytes for stride 32
     merged_stride_epc = NO_RATE;
     by_place = '{default: NO_RATE};
     for (int stride = 16; stride <= 32; stride += 8) begin
@@ -2287,14 +2310,26 @@
       streams.push_back(make_stream($sformatf("stride_%0d_consecutive", stride), STREAM_STRIDED, PLACE_CONSECUTIVE, 48'h0000_0300_0008, stride, 256 * stride));
       streams.push_back(make_stream($sformatf("stride_%0d_repeated", stride), STREAM_STRIDED, PLACE_INSIDE, 48'h0000_0400_0008, stride, 0));
       streams.push_back(make_stream($sformatf("stride_%0d_straddling", stride), STREAM_STRIDED, PLACE_STRADDLING, 48'h0000_0000_3C08, stride, 0));
-      if (stride != 32) begin
-        streams.push_back(make_stream($sformatf("stride_%0d_offset_40_consecutive", stride), STREAM_STRIDED, PLACE_CONSECUTIVE, 48'h0000_0B00_0028, stride, 256 * stride));
-        streams.push_back(make_stream($sformatf("stride_%0d_offset_40_repeated", stride), STREAM_STRIDED, PLACE_INSIDE, 48'h0000_0C00_0028, stride, 0));
+      case (stride)
+        16: merged_offsets = '{16, 24, 40};
+        24: merged_offsets = '{40};
+        default: merged_offsets = '{32};
+      endcase
+      if (every_offset) begin
+        merged_offsets = '{0, 16, 24, 32, 40, 48, 56};
+      end
+      foreach (merged_offsets[number]) begin
+        streams.push_back(make_stream($sformatf("stride_%0d_offset_%0d_consecutive", stride, merged_offsets[number]), STREAM_STRIDED, PLACE_CONSECUTIVE,
+                                      48'h0000_0B00_0000 + 48'(merged_offsets[number]), stride, 256 * stride));
+        streams.push_back(make_stream($sformatf("stride_%0d_offset_%0d_repeated", stride, merged_offsets[number]), STREAM_STRIDED, PLACE_INSIDE,
+                                      48'h0000_0C00_0000 + 48'(merged_offsets[number]), stride, 0));
       end
       foreach (streams[number]) begin
         sustained_rate(streams[number], rate);
-        merged_stride_epc = lowest(merged_stride_epc, rate);
-        by_place[place_index(streams[number].place)] = lowest(by_place[place_index(streams[number].place)], rate);
+        if (streams[number].goal) begin
+          merged_stride_epc = lowest(merged_stride_epc, rate);
+          by_place[place_index(streams[number].place)] = lowest(by_place[place_index(streams[number].place)], rate);
+        end
       end
     end
     for (int place = 0; place < 3; place++) begin
@@ -2770,36 +2805,57 @@
     check_counters("indexed");
   endtask
 
-  // Two-element operations on banks 0 and 1, each in a block of its own, counts[n] of them on channel n in that order. The
-  // fabrics of those channels hold their responses and let them go together, and the model gets each response in the cycle
-  // in which the fabric sent it.
-  task automatic held_pairs(bit [47:0] origin, int counts [4], ReturnModel returns, output int rows);
-    int block_row [bit [41:0]];
+  // Operations on channels 0 to 3, counts[n] of them on channel n in that order. Each operation has one block for every
+  // entry of sizes, with that many elements from word 0 of its own block, so that its elements take banks 0, 1, 2 and on in
+  // that order. The fabrics of those channels hold their responses and let them go together, in a cycle of rotation
+  // release_rotation if that is not negative, and the model gets each response in the cycle in which the fabric sent it.
+  task automatic held_blocks(bit [47:0] origin, int counts [4], int sizes [$], int phase, int release_rotation, ReturnModel returns, output int rows);
+    int block_first [bit [41:0]];
+    int block_size [bit [41:0]];
+    int blocks;
     drain();
     wb_event_cycle.delete();
     wb_event_total.delete();
     wb_elements = 0;
     rows = 0;
+    blocks = 0;
     for (int channel = 0; channel < 4; channel++) begin
       fabric[channel].hold = counts[channel] > 0;
       for (int number = 0; number < counts[channel]; number++) begin
-        bit [47:0] base;
-        base = block_on_channel(origin, rows, channel, 0);
-        block_row[base[47:6]] = rows;
-        void'(returns.add_element(rows, 0));
-        void'(returns.add_element(rows, 1));
-        push_op(strided_op(base, 8, 2));
+        bit [47:0] addresses [$];
+        int bank;
+        bank = 0;
+        foreach (sizes[block]) begin
+          bit [47:0] base;
+          base = block_on_channel(origin, blocks, channel, 0);
+          block_first[base[47:6]] = returns.element_row.size();
+          block_size[base[47:6]] = sizes[block];
+          for (int word = 0; word < sizes[block]; word++) begin
+            void'(returns.add_element(rows, bank));
+            addresses.push_back(base + 48'(8 * word));
+            bank++;
+          end
+          blocks++;
+        end
+        if (sizes.size() == 1) begin
+          push_op(strided_op(addresses[0], 8, addresses.size()));
+        end else begin
+          push_op(gather_at(origin, addresses));
+        end
         rows++;
       end
     end
     for (int channel = 0; channel < 4; channel++) begin
       if (counts[channel] > 0) begin
-        wait_outstanding(channel, counts[channel], "held pairs");
+        wait_outstanding(channel, counts[channel] * sizes.size(), "held blocks");
       end
     end
 
     // Release after the fabric latency has passed, so that every channel starts sending in the same cycle
     core_cycles(30);
+    while (release_rotation >= 0 && returns.rotation(core_cycle, phase) != release_rotation) begin
+      core_cycles(1);
+    end
     for (int channel = 0; channel < 4; channel++) begin
       fabric[channel].log_cycle.delete();
       fabric[channel].log_block.delete();
@@ -2811,16 +2867,20 @@
       fabric[channel].log_on = 1'b0;
       foreach (fabric[channel].log_cycle[number]) begin
         bit [41:0] key;
+        int elements [$];
         key = fabric[channel].log_block[number][47:6];
-        if (!block_row.exists(key)) begin
-          report_error($sformatf("held pairs: channel %0d answered block %012h, which no operation of the phase names", channel, fabric[channel].log_block[number]));
+        if (!block_first.exists(key)) begin
+          report_error($sformatf("held blocks: channel %0d answered block %012h, which no operation of the phase names", channel, fabric[channel].log_block[number]));
           continue;
         end
-        returns.add_response(fabric[channel].log_cycle[number], channel, 2 * block_row[key], 2 * block_row[key] + 1);
+        for (int element = 0; element < block_size[key]; element++) begin
+          elements.push_back(block_first[key] + element);
+        end
+        returns.add_block(fabric[channel].log_cycle[number], channel, elements);
       end
     end
     if (wb_event_cycle.size() != rows) begin
-      report_error($sformatf("held pairs: %0d writeback beats for %0d operations", wb_event_cycle.size(), rows));
+      report_error($sformatf("held blocks: %0d writeback beats for %0d operations", wb_event_cycle.size(), rows));
     end
   endtask
 
@@ -2865,7 +2925,7 @@
     // Measure the rotation phase. Four partitions present banks 0 and 1 in one cycle, and the rounds two cycles apart grant
     // the owner of pair 0 and then the partitions two, one and three places after it, so each phase gives other beat cycles.
     calibration = new();
-    held_pairs(48'h0000_005A_0000, '{1, 1, 1, 1}, calibration, rows);
+    held_blocks(48'h0000_005A_0000, '{1, 1, 1, 1}, '{2}, 0, -1, calibration, rows);
     phase = -1;
     calibration_refusals = 0;
     for (int candidate = 0; candidate < 4; candidate++) begin
@@ -2889,7 +2949,7 @@
 
     // Back up partition 0 behind partition 1
     returns = new();
-    held_pairs(48'h0000_005B_0000, '{24, 16, 0, 0}, returns, rows);
+    held_blocks(48'h0000_005B_0000, '{24, 16, 0, 0}, '{2}, phase, -1, returns, rows);
 
     // See that the case can tell: a lane 1 that leaves entry 6 out after a refusal must give other beats or refusals
     if (!returns.run(phase, 1'b1)) begin
@@ -2926,6 +2986,70 @@
     refused_rule = 3;
     refused_expect = last_refused + 32'(calibration_refusals + returns.refusals);
     check_counters("after the lane refusals");
+    look_ahead_case(phase);
+  endtask
+
+  // Beats of the model's walker of release 1.0 that differ from the beats of its walker with the look-ahead
+  function automatic int walker_missed(ReturnModel returns, int phase, int rows, output int refusals);
+    longint plain [$];
+    longint ahead [$];
+    int differ;
+    returns.look_ahead = 1'b0;
+    if (!returns.run(phase, 1'b0)) begin
+      report_error("look-ahead: the return-path model did not finish without the look-ahead");
+    end
+    returns.writeback_cycles(rows, plain);
+    refusals = returns.refusals;
+    returns.look_ahead = 1'b1;
+    if (!returns.run(phase, 1'b0)) begin
+      report_error("look-ahead: the return-path model did not grant every element");
+    end
+    returns.writeback_cycles(rows, ahead);
+    differ = 0;
+    foreach (ahead[row]) begin
+      if (plain[row] != ahead[row]) begin
+        differ++;
+      end
+    end
+    return differ;
+  endfunction
+
+  // Every partition backed up behind refusals, with two bank pairs in every response. Each channel returns eight operations of
+  // two blocks, banks 0 to 3 in the first and 4 to 7 in the second, so a lane holds one element of each of two pairs from
+  // every response and all four partitions ask for the same pairs at once. The lanes fill up after refusals, and when the
+  // walker's own entry has no element for the pair that will hold the priority, the look-ahead takes that element from
+  // the following entry and often passes that entry whole when it leaves its own. The responses are released in a cycle of
+  // rotation 0, so that the case does not move with the phases before it.
+  task automatic look_ahead_case(int phase);
+    ReturnModel returns;
+    longint expected [$];
+    int rows;
+    int missed;
+    int walker_differ;
+    int walker_refusals;
+    progress("return lanes of every partition after refusals, with the walker's look-ahead");
+    returns = new();
+    held_blocks(48'h0000_005C_0000, '{8, 8, 8, 8}, '{4, 4}, phase, 0, returns, rows);
+
+    // See that the case can tell: the walker of release 1.0 must give other beats
+    walker_differ = walker_missed(returns, phase, rows, walker_refusals);
+    if (walker_differ == 0) begin
+      report_error("look-ahead: the case gives the same beats with the walker of release 1.0, so it tests nothing");
+    end
+
+    // Check every beat against the model
+    returns.writeback_cycles(rows, expected);
+    missed = beats_missed(expected);
+    foreach (expected[row]) begin
+      if (row < wb_event_cycle.size() && wb_event_cycle[row] != expected[row]) begin
+        report_error($sformatf("look-ahead: row %0d written back in cycle %0d, the rules give %0d", row, wb_event_cycle[row] - wb_event_cycle[0], expected[row] - wb_event_cycle[0]));
+      end
+    end
+    progress($sformatf("look-ahead: %0d elements taken from the following entry, %0d entries passed with it, lanes of partition 0 held up to %0d and %0d elements, %0d of %0d beats in the cycles the rules give, %0d refusals; the walker of release 1.0 gives %0d other beats and %0d refusals",
+                       returns.ahead_takes, returns.ahead_passes, returns.deepest[0], returns.deepest[1], rows - missed, rows, returns.refusals, walker_differ, walker_refusals));
+    refused_rule = 3;
+    refused_expect = last_refused + 32'(returns.refusals);
+    check_counters("after the look-ahead case");
   endtask
 
   task automatic test_mixed();
@@ -3523,6 +3647,12 @@
     end
     if ($value$plusargs("figure_prefix=%s", figure_prefix)) begin
     end
+
+    // Run the merged strides at every 8-byte offset past a block, which doubles the workload's length
+    if ($test$plusargs("every_offset")) begin
+      every_offset = 1'b1;
+      run_limit_ns = 2.0 * run_limit_ns;
+    end
     if ($value$plusargs("trace=%s", trace_stream)) begin
       if (!PROBES) begin
         report_error("+trace needs the probes, and the bench was built without GCU_TB_PROBES");
--- a/tb/gcu_tb_pkg.sv
+++ b/tb/gcu_tb_pkg.sv
@@ -907,7 +907,7 @@
   // Return path of the four partitions, cycle by cycle: the splitter's walkers, the return lanes and the bank arbiter.
   // Cycle c ends at the bench's edge c. A response captured at edge a is walked in cycle a + 3, written into its return
   // buffer at the end of a + 4 and presented in a + 6 at the earliest. In a cycle with rotation t, partition n holds pair
-  // (n + t) mod 4, and t is (c + phase) mod 4. Each response may carry at most one element per return lane.
+  // (n + t) mod 4, and t is (c + phase) mod 4. A response lists its elements in slot order.
   localparam int RETURN_DEPTH = 8;
 
   class ReturnModel;
@@ -915,11 +915,16 @@
     int element_bank[$];
     longint response_cycle[$];
     int response_channel[$];
-    int response_even[$];
-    int response_odd[$];
+    int response_first[$];
+    int response_count[$];
+    int response_element[$];
     longint grant_cycle[$];
     int refusals;
     int deepest[8];
+    bit look_ahead;
+    int walk_phase;
+    int ahead_takes;
+    int ahead_passes;
 
     bit entry_valid [8][RETURN_DEPTH];
     int entry_element [8][RETURN_DEPTH];
@@ -929,10 +934,14 @@
     bit granted [8];
     int incoming [8];
     int walk_position [8];
-    int walk_element [8][$];
+    int walk_first [8][$];
+    int walk_count [8][$];
     longint walk_ready [8][$];
+    int walk_element [8][$];
+    bit walk_taken [8][$];
 
     function new();
+      look_ahead = 1'b1;
     endfunction
 
     function int add_element(int row, int bank);
@@ -941,11 +950,14 @@
       return element_row.size() - 1;
     endfunction
 
-    function void add_response(longint cycle, int channel, int even, int odd);
+    function void add_block(longint cycle, int channel, int elements [$]);
       response_cycle.push_back(cycle);
       response_channel.push_back(channel);
-      response_even.push_back(even);
-      response_odd.push_back(odd);
+      response_first.push_back(response_element.size());
+      response_count.push_back(elements.size());
+      foreach (elements[slot]) begin
+        response_element.push_back(elements[slot]);
+      end
     endfunction
 
     function int rotation(longint cycle, int phase);
@@ -963,22 +975,72 @@
       return count;
     endfunction
 
-    // Pass an entry without an element of the lane and work on the next in the same cycle; take only with a free entry
-    // beyond the element on its way
+    function bit listed(int lane, int position, longint cycle);
+      return position < walk_ready[lane].size() && walk_ready[lane][position] <= cycle;
+    endfunction
+
+    function int left_in(int lane, int position);
+      int count;
+      count = 0;
+      for (int slot = 0; slot < walk_count[lane][position]; slot++) begin
+        if (!walk_taken[lane][walk_first[lane][position] + slot]) begin
+          count++;
+        end
+      end
+      return count;
+    endfunction
+
+    // Lowest untaken slot of an entry, of the given pair or of any pair with -1
+    function int lowest_in(int lane, int position, int pair);
+      for (int slot = 0; slot < walk_count[lane][position]; slot++) begin
+        int index;
+        index = walk_first[lane][position] + slot;
+        if (!walk_taken[lane][index] && (pair < 0 || element_bank[walk_element[lane][index]] / 2 == pair)) begin
+          return index;
+        end
+      end
+      return -1;
+    endfunction
+
+    // Pass an entry without an element of the lane and work on the next in the same cycle. Take one element with a free
+    // entry beyond the element on its way: the timely one of the entry, else with look_ahead the timely one of the
+    // following entry once it is listed, else the entry's lowest slot. Leave the entry with its last element, and pass the
+    // following one too if look_ahead has taken all of its elements.
     function int walk(int lane, longint cycle, bit in_flight);
       int position;
       int taken;
+      int pair;
+      int choice;
+      bit finish;
       position = walk_position[lane];
       taken = -1;
-      if (position < walk_element[lane].size() && walk_ready[lane][position] <= cycle && walk_element[lane][position] < 0) begin
+      finish = 1'b0;
+      pair = (lane / 2 + rotation(cycle + 3, walk_phase)) % 4;
+      if (listed(lane, position, cycle) && walk_count[lane][position] == 0) begin
         position++;
       end
-      if (position < walk_element[lane].size() && walk_ready[lane][position] <= cycle) begin
-        if (walk_element[lane][position] < 0) begin
-          position++;
+      if (listed(lane, position, cycle)) begin
+        if (left_in(lane, position) == 0) begin
+          finish = 1'b1;
         end else if (free_entries(lane) - int'(in_flight) >= 1) begin
-          taken = walk_element[lane][position];
+          choice = lowest_in(lane, position, pair);
+          if (choice < 0 && look_ahead && listed(lane, position + 1, cycle)) begin
+            choice = lowest_in(lane, position + 1, pair);
+            ahead_takes += int'(choice >= 0);
+          end
+          if (choice < 0) begin
+            choice = lowest_in(lane, position, -1);
+          end
+          walk_taken[lane][choice] = 1'b1;
+          taken = walk_element[lane][choice];
+          finish = left_in(lane, position) == 0;
+        end
+      end
+      if (finish) begin
+        position++;
+        if (look_ahead && listed(lane, position, cycle) && left_in(lane, position) == 0) begin
           position++;
+          ahead_passes += int'(walk_count[lane][position - 1] > 0);
         end
       end
       walk_position[lane] = position;
@@ -1028,6 +1090,8 @@
         grant_cycle.push_back(-1);
       end
       refusals = 0;
+      ahead_takes = 0;
+      ahead_passes = 0;
       for (int lane = 0; lane < 8; lane++) begin
         for (int entry = 0; entry < RETURN_DEPTH; entry++) begin
           entry_valid[lane][entry] = 0;
@@ -1039,21 +1103,32 @@
         granted[lane] = 0;
         incoming[lane] = -1;
         walk_position[lane] = 0;
-        walk_element[lane].delete();
+        walk_first[lane].delete();
+        walk_count[lane].delete();
         walk_ready[lane].delete();
+        walk_element[lane].delete();
+        walk_taken[lane].delete();
         deepest[lane] = 0;
       end
       if (response_cycle.size() == 0) begin
         return 0;
       end
+      walk_phase = phase;
       first = response_cycle[0];
       foreach (response_cycle[response]) begin
-        int channel;
-        channel = response_channel[response];
-        walk_element[2 * channel].push_back(response_even[response]);
-        walk_ready[2 * channel].push_back(response_cycle[response] + 3);
-        walk_element[2 * channel + 1].push_back(response_odd[response]);
-        walk_ready[2 * channel + 1].push_back(response_cycle[response] + 3);
+        for (int lane = 2 * response_channel[response]; lane < 2 * response_channel[response] + 2; lane++) begin
+          walk_first[lane].push_back(walk_element[lane].size());
+          walk_ready[lane].push_back(response_cycle[response] + 3);
+          for (int slot = 0; slot < response_count[response]; slot++) begin
+            int element;
+            element = response_element[response_first[response] + slot];
+            if (element_bank[element] % 2 == lane % 2) begin
+              walk_element[lane].push_back(element);
+              walk_taken[lane].push_back(1'b0);
+            end
+          end
+          walk_count[lane].push_back(walk_element[lane].size() - walk_first[lane][$]);
+        end
         if (response_cycle[response] < first) begin
           first = response_cycle[response];
         end
