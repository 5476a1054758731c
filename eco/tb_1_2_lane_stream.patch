--- /dev/null
+++ b/tb/gcu_chan_ret_stream_tb.sv
@@ -0,0 +1,486 @@
+// Return lane stream testbench
+
+`timescale 1ns/1ps
+
+module gcu_chan_ret_stream_tb;
+  localparam int FABRIC_LATENCY = 24;
+  localparam int STREAM_LENGTH = 48;
+  localparam int ELEMENTS = STREAM_LENGTH + 1;
+  localparam int DRAIN_LIMIT = 200;
+  localparam int RESPONSE_CREDITS = 8;
+  localparam int ARRIVAL_CREDITS = 128;
+  localparam bit [47:0] BLOCK = 48'h0000_0123_4000;
+  localparam bit [1:0] LONE_PAIR = 2'd0;
+  localparam int FIRST_OFFSET = 16;
+  localparam int OFFSETS = 4;
+  localparam int GAPS = 2;
+
+  // A refusal is seen in the cycle after the presentation, and the pair's turn comes once in every four cycles, so the
+  // granted presentation must come at most five cycles after the first one. Each other element of the same pair that
+  // is granted meanwhile has taken one of those turns and adds four cycles.
+  localparam int WAIT_BOUND = 5;
+  localparam int TURN_CYCLES = 4;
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
+  int case_errors = 0;
+  int failed_cases = 0;
+
+  always #(half_period) core_clk = ~core_clk;
+
+  // Cycle count from the reset and the case under test
+  longint cycle = 0;
+  longint start = 0;
+  int phase = 0;
+  int case_number = 0;
+  string case_name = "";
+  bit running = 1'b0;
+
+  // Elements of the case: entry 0 is the lone element of bank 0, the others the stream in its own order
+  bit [8:0] element_slot [ELEMENTS];
+  bit [47:0] element_block [ELEMENTS];
+  bit [2:0] element_index [ELEMENTS];
+  bit [63:0] element_word [ELEMENTS];
+  bit [5:0] element_id [ELEMENTS];
+  longint send_at [ELEMENTS];
+  longint requested_at [ELEMENTS];
+  int send_order [ELEMENTS];
+
+  // Presentations of lane 0 and what the arbiter did with them
+  longint first_shown [ELEMENTS];
+  longint last_shown [ELEMENTS];
+  longint granted_at [ELEMENTS];
+  int shown_count [ELEMENTS];
+  int early_refusals [ELEMENTS];
+  int granted_ahead [ELEMENTS];
+  int pair_grants [4] = '{0, 0, 0, 0};
+  int granted_count = 0;
+
+  // Fabric and arrival state
+  int next_send = 0;
+  int response_queue [ELEMENTS];
+  int response_head = 0;
+  int response_tail = 0;
+  int response_credits = RESPONSE_CREDITS;
+  int arrival_credits [2] = '{ARRIVAL_CREDITS, ARRIVAL_CREDITS};
+
+  // Worst waits over the rotation phases, by stream pair, gap and offset
+  int worst_lone [4][GAPS + 1][OFFSETS];
+  int worst_stream [4][GAPS + 1][OFFSETS];
+
+  // Print the first ten errors of a case and count the rest
+  function automatic void fail(string text);
+    errors++;
+    case_errors++;
+    if (case_errors <= 10) begin
+      $display("ERROR at %0t: %s: %s", $realtime, case_name, text);
+    end
+  endfunction
+
+  // Pair holding the priority of this partition in cycle t, which turns every cycle from the reset
+  function automatic bit [1:0] turn(longint t);
+    return 2'((t - start + longint'(phase)) % 4);
+  endfunction
+
+  function automatic string element_name(int index);
+    if (index == 0) begin
+      return "the lone element of bank 0";
+    end
+    return $sformatf("stream element %0d of bank %0d", index - 1, element_slot[index][2:0]);
+  endfunction
+
+  function automatic int find_slot(bit [8:0] slot);
+    for (int index = 0; index < ELEMENTS; index++) begin
+      if (send_at[index] <= cycle && element_slot[index] == slot) begin
+        return index;
+      end
+    end
+    return -1;
+  endfunction
+
+  function automatic int find_block(bit [47:0] block);
+    for (int index = 0; index < ELEMENTS; index++) begin
+      if (send_at[index] <= cycle && element_block[index] == block) begin
+        return index;
+      end
+    end
+    return -1;
+  endfunction
+
+  // Fill the other words of a block with values that no element carries
+  function automatic bit [511:0] block_data(int index);
+    bit [511:0] data;
+    for (int word = 0; word < 8; word++) begin
+      data[64*word +: 64] = {16'hDEC0, 16'(case_number), 16'(index), 16'(word)};
+    end
+    data[64*element_index[index] +: 64] = element_word[index];
+    return data;
+  endfunction
+
+  // Arbiter and fabric, one step at each rising edge: the cycle that ends here is 'cycle'
+  always @(posedge core_clk) begin
+    if (running) begin
+      int index;
+      bit [1:0] send_valid;
+      bit [1:0] send_end;
+      bit [89:0] send_addr;
+      bit [17:0] send_slot;
+
+      // Check the presentation and answer it
+      if (ret_valid[0] === 1'b1) begin
+        bit in_turn;
+        bit granted;
+        in_turn = ret_slot[2:1] == turn(cycle);
+        // Refuse the lone element's pair out of turn only, because the partition that holds that pair takes its bank
+        granted = in_turn || ret_slot[2:1] != LONE_PAIR;
+        index = find_slot(ret_slot[8:0]);
+        if (index < 0) begin
+          fail($sformatf("lane 0 presented slot %0d in cycle %0d, which no element sent so far holds", ret_slot[8:0], cycle - start));
+          ret_grant <= 2'b00;
+        end else begin
+          if (ret_data[63:0] !== element_word[index]) begin
+            fail($sformatf("%s was presented with data %016h, expected %016h", element_name(index), ret_data[63:0], element_word[index]));
+          end
+          if (granted_at[index] >= 0) begin
+            fail($sformatf("%s was presented in cycle %0d after its grant in cycle %0d", element_name(index), cycle - start, granted_at[index] - start));
+          end
+          if (last_shown[index] == cycle - 1) begin
+            fail($sformatf("%s was presented in cycles %0d and %0d in a row", element_name(index), last_shown[index] - start, cycle - start));
+          end
+          if (first_shown[index] < 0) begin
+            first_shown[index] = cycle;
+            granted_ahead[index] = -pair_grants[ret_slot[2:1]];
+          end
+          last_shown[index] = cycle;
+          shown_count[index]++;
+          if (!granted && ret_slot[2:1] == turn(cycle + 1)) begin
+            early_refusals[index]++;
+          end
+          if (granted && granted_at[index] < 0) begin
+            granted_at[index] = cycle;
+            granted_ahead[index] += pair_grants[ret_slot[2:1]];
+            pair_grants[ret_slot[2:1]]++;
+            granted_count++;
+          end
+          ret_grant <= {1'b0, granted};
+        end
+      end else begin
+        ret_grant <= 2'b00;
+      end
+      if (ret_valid[1] === 1'b1) begin
+        fail("lane 1 presented an element, and the partition holds none of an odd bank");
+      end
+
+      // Match each request to the element of its block
+      if (req_valid === 1'b1) begin
+        index = find_block(req_addr);
+        if (index < 0) begin
+          fail($sformatf("request for block %012h, which no element sent so far lies in", req_addr));
+        end else if (requested_at[index] >= 0) begin
+          fail($sformatf("a second request for block %012h of %s", req_addr, element_name(index)));
+        end else begin
+          // Accept unknown mask bits outside the element's word. The slot fields of the unused elements of a request
+          // are never written, so a four-state simulator shifts their zero by an unknown amount.
+          if (req_mask[2*element_index[index] +: 2] !== 2'b11 || |(req_mask & ~(16'(2'b11) << (2 * element_index[index]))) === 1'b1) begin
+            fail($sformatf("request mask %04h for %s at word %0d", req_mask, element_name(index), element_index[index]));
+          end
+          requested_at[index] = cycle;
+          element_id[index] = req_id;
+          response_queue[response_tail] = index;
+          response_tail++;
+        end
+      end
+
+      // Answer the oldest request after the fabric latency, with a credit
+      if (rsp_credit === 1'b1) begin
+        response_credits++;
+        if (response_credits > RESPONSE_CREDITS) begin
+          fail("more response credits returned than were spent");
+        end
+      end
+      if (response_head < response_tail && requested_at[response_queue[response_head]] + FABRIC_LATENCY <= cycle + 1 && response_credits > 0) begin
+        index = response_queue[response_head];
+        response_head++;
+        response_credits--;
+        rsp_valid <= 1'b1;
+        rsp_id <= element_id[index];
+        rsp_data <= block_data(index);
+      end else begin
+        rsp_valid <= 1'b0;
+      end
+
+      // Send the elements due in the next cycle in sending order, alternating the arrival lanes from lane 0
+      arrival_credits[0] += int'(arr_credit[0] === 1'b1);
+      arrival_credits[1] += int'(arr_credit[1] === 1'b1);
+      send_valid = 2'b00;
+      send_end = 2'b00;
+      send_addr = arr_addr;
+      send_slot = arr_slot;
+      while (next_send < ELEMENTS && send_at[send_order[next_send]] == cycle + 1) begin
+        int lane;
+        lane = next_send % 2;
+        index = send_order[next_send];
+        if (arrival_credits[lane] <= 0) begin
+          fail($sformatf("no arrival credit on lane %0d for %s", lane, element_name(index)));
+        end
+        arrival_credits[lane]--;
+        send_valid[lane] = 1'b1;
+        send_end[lane] = 1'b1;
+        send_addr[45*lane +: 45] = {element_block[index][47:6], element_index[index]};
+        send_slot[9*lane +: 9] = element_slot[index];
+        next_send++;
+      end
+      arr_valid <= send_valid;
+      arr_end <= send_end;
+      arr_addr <= send_addr;
+      arr_slot <= send_slot;
+    end else begin
+      arr_valid <= 2'b00;
+      arr_end <= 2'b00;
+      rsp_valid <= 1'b0;
+      ret_grant <= 2'b00;
+    end
+    ret_pri <= turn(cycle + 3);
+    cycle <= cycle + 1;
+  end
+
+  // Give up after 100 us
+  initial begin
+    #100000.0;
+    $display("ERROR: the return lane stream run did not finish in 100 us");
+    $display("BENCH FAIL");
+    $finish;
+  end
+
+  // Run one case: a stream of pair 'pair', one element every 'gap' cycles, and the lone element 'offset' cycles
+  // after the stream's first element
+  task automatic run_case(int case_phase, int pair, int gap, int offset);
+    int lone_wait;
+    int stream_worst;
+    int stream_worst_ahead;
+    int stream_next;
+    bit lone_placed;
+    longint last_send;
+
+    phase = case_phase;
+    case_number++;
+    case_name = $sformatf("phase %0d, pair %0d, gap %0d, offset %0d", phase, pair, gap, offset);
+    case_errors = 0;
+
+    // Reset the partition
+    running = 1'b0;
+    core_rst_n = 1'b0;
+    repeat (12) @(posedge core_clk);
+    #0.1;
+    core_rst_n = 1'b1;
+    start = cycle;
+
+    // Lay out the elements: the stream of bank 2 * pair once the partition takes inputs, and the lone element of
+    // bank 0 'offset' cycles later, each alone in its own block of the same channel with its block-end mark
+    for (int index = 0; index < ELEMENTS; index++) begin
+      if (index == 0) begin
+        element_slot[index] = 9'd0;
+        element_block[index] = BLOCK;
+        element_index[index] = 3'd0;
+        send_at[index] = start + 4 + longint'(offset);
+      end else begin
+        element_slot[index] = {6'(index - 1), 2'(pair), 1'b0};
+        element_block[index] = BLOCK + 48'(256 * index);
+        element_index[index] = 3'(index);
+        send_at[index] = start + 4 + longint'(gap * (index - 1));
+      end
+      element_word[index] = {16'hE1E0, 16'(case_number), 16'(index), 16'(phase)};
+      element_id[index] = '0;
+      requested_at[index] = -1;
+      first_shown[index] = -1;
+      last_shown[index] = -1;
+      granted_at[index] = -1;
+      shown_count[index] = 0;
+      early_refusals[index] = 0;
+      granted_ahead[index] = 0;
+    end
+
+    // Order the sending: the lone element follows the stream element that arrives in its cycle
+    lone_placed = 1'b0;
+    stream_next = 1;
+    for (int position = 0; position < ELEMENTS; position++) begin
+      if (!lone_placed && (stream_next >= ELEMENTS || send_at[stream_next] > send_at[0])) begin
+        send_order[position] = 0;
+        lone_placed = 1'b1;
+      end else begin
+        send_order[position] = stream_next;
+        stream_next++;
+      end
+    end
+    last_send = send_at[send_order[ELEMENTS - 1]];
+
+    for (int pair_index = 0; pair_index < 4; pair_index++) begin
+      pair_grants[pair_index] = 0;
+    end
+    granted_count = 0;
+    next_send = 0;
+    response_head = 0;
+    response_tail = 0;
+    response_credits = RESPONSE_CREDITS;
+    arrival_credits[0] = ARRIVAL_CREDITS;
+    arrival_credits[1] = ARRIVAL_CREDITS;
+    running = 1'b1;
+
+    // Wait for every grant, then see that nothing is presented again
+    while (granted_count < ELEMENTS && cycle < last_send + DRAIN_LIMIT) begin
+      @(posedge core_clk);
+    end
+    repeat (16) @(posedge core_clk);
+    #0.1;
+
+    // Check every element's presentations and wait
+    lone_wait = -1;
+    stream_worst = -1;
+    stream_worst_ahead = 0;
+    for (int index = 0; index < ELEMENTS; index++) begin
+      if (first_shown[index] < 0) begin
+        fail($sformatf("%s was never presented%s", element_name(index), requested_at[index] < 0 ? ", and its block was never requested" : ""));
+      end else if (granted_at[index] < 0) begin
+        fail($sformatf("%s was presented %0d times from cycle %0d and never granted (%0d refused in the cycle before its turn)",
+                       element_name(index), shown_count[index], first_shown[index] - start, early_refusals[index]));
+      end else begin
+        int wait_cycles;
+        int bound;
+        wait_cycles = int'(granted_at[index] - first_shown[index]);
+        bound = WAIT_BOUND + TURN_CYCLES * granted_ahead[index];
+        if (wait_cycles > bound) begin
+          fail($sformatf("%s was granted in cycle %0d, %0d cycles after its first presentation in cycle %0d, bound %0d with %0d of its pair granted meanwhile (%0d presentations, %0d refused in the cycle before its turn)",
+                         element_name(index), granted_at[index] - start, wait_cycles, first_shown[index] - start, bound, granted_ahead[index], shown_count[index], early_refusals[index]));
+        end
+        if (index == 0) begin
+          lone_wait = wait_cycles;
+        end else if (wait_cycles > stream_worst) begin
+          stream_worst = wait_cycles;
+          stream_worst_ahead = granted_ahead[index];
+        end
+      end
+    end
+
+    // Report the case
+    if (case_errors > 10) begin
+      $display("ERROR: %s: %0d more errors", case_name, case_errors - 10);
+    end
+    if (case_errors > 0) begin
+      failed_cases++;
+    end
+    $display("[%0t] %s: lone element waited %0d cycles (%0d presentations, %0d refused before its turn), %0d stream elements at most %0d (%0d of its pair granted meanwhile): %s",
+             $realtime, case_name, lone_wait, shown_count[0], early_refusals[0], STREAM_LENGTH, stream_worst, stream_worst_ahead, case_errors == 0 ? "pass" : "FAIL");
+    if (lone_wait > worst_lone[pair][gap][offset - FIRST_OFFSET]) begin
+      worst_lone[pair][gap][offset - FIRST_OFFSET] = lone_wait;
+    end
+    if (stream_worst > worst_stream[pair][gap][offset - FIRST_OFFSET]) begin
+      worst_stream[pair][gap][offset - FIRST_OFFSET] = stream_worst;
+    end
+  endtask
+
+  initial begin
+    real period;
+    $timeformat(-9, 1, " ns", 0);
+    if ($value$plusargs("period_ns=%f", period)) begin
+      half_period = period / 2.0;
+    end
+    for (int pair = 0; pair < 4; pair++) begin
+      for (int gap = 0; gap <= GAPS; gap++) begin
+        for (int offset = 0; offset < OFFSETS; offset++) begin
+          worst_lone[pair][gap][offset] = -1;
+          worst_stream[pair][gap][offset] = -1;
+        end
+      end
+    end
+    $display("[%0t] return lane stream: %0d elements of pair 1, 2 or 3 every 1 or 2 cycles and a lone element of bank 0 at offset %0d to %0d, in four rotation phases, core_clk %0.3f ns",
+             $realtime, STREAM_LENGTH, FIRST_OFFSET, FIRST_OFFSET + OFFSETS - 1, 2.0 * half_period);
+
+    // Run every phase, stream pair, gap and offset
+    for (int case_phase = 0; case_phase < 4; case_phase++) begin
+      for (int pair = 1; pair < 4; pair++) begin
+        for (int gap = 1; gap <= GAPS; gap++) begin
+          for (int offset = FIRST_OFFSET; offset < FIRST_OFFSET + OFFSETS; offset++) begin
+            run_case(case_phase, pair, gap, offset);
+          end
+        end
+      end
+    end
+
+    // Summarize the worst waits over the rotation phases
+    $display("worst wait from the first presentation to the grant, in cycles, over the four rotation phases (bound %0d, and %0d more for each element of the same pair granted meanwhile):",
+             WAIT_BOUND, TURN_CYCLES);
+    for (int pair = 1; pair < 4; pair++) begin
+      for (int gap = 1; gap <= GAPS; gap++) begin
+        $display("  stream of pair %0d every %0d cycles, offsets %0d to %0d: lone element %0d %0d %0d %0d, stream elements %0d %0d %0d %0d",
+                 pair, gap, FIRST_OFFSET, FIRST_OFFSET + OFFSETS - 1,
+                 worst_lone[pair][gap][0], worst_lone[pair][gap][1], worst_lone[pair][gap][2], worst_lone[pair][gap][3],
+                 worst_stream[pair][gap][0], worst_stream[pair][gap][1], worst_stream[pair][gap][2], worst_stream[pair][gap][3]);
+      end
+    end
+    $display("%0d of %0d cases failed", failed_cases, case_number);
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("%0d errors", errors);
+      $display("BENCH FAIL");
+    end
+    $finish;
+  end
+endmodule
