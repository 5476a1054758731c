// GCU testbench package

`timescale 1ns/1ps

package gcu_tb_pkg;

  // Merge window of a partition, and the reach that a ring reset sets
  localparam int WINDOW_DEPTH = 12;
  localparam int REACH_RESET = 12;

  // Entries that evictions keep free or closed while an arrival waits
  localparam int WINDOW_SPARE = 4;

  // Error reporting
  int unsigned error_count = 0;
  longint core_cycle = 0;

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= 20) begin
      $display("ERROR at core cycle %0d (%0t): %s", core_cycle, $realtime, text);
    end
  endfunction

  // Random numbers
  class Rng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 64'h1;
      end
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      bit [63:0] value;
      if (limit == 0) begin
        return 0;
      end
      value = next();
      return int'(value[62:0] % limit);
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  // Memory contents, a fixed hash of the word address
  function automatic bit [63:0] memory_word(bit [47:0] address);
    bit [63:0] x;
    x = {16'h51E7, address[47:3], 3'b000};
    x = x ^ (x >> 30);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 27);
    x = x * 64'h94D0_49BB_1331_11EB;
    x = x ^ (x >> 31);
    return x;
  endfunction

  // Channel number of an address, the block interleave
  function automatic bit [1:0] channel_of(bit [47:0] address);
    return address[7:6];
  endfunction

  // Word key of an element, address bits 47:3
  typedef bit [44:0] word_key_t;

  function automatic word_key_t key_of(bit [47:0] address);
    return address[47:3];
  endfunction

  // Vector memory operation
  class Op;
    int unsigned number;
    bit indexed;
    bit [47:0] base;
    bit [31:0] stride;
    int vl;
    int scale;
    bit [4:0] reserved;
    bit [63:0] index[];
    bit [47:0] address[];
    bit known[];
    longint ready_cycle[];
    int beats_matched;
    bit accepted;
    longint accept_cycle;
    bit beats_lag;
    int lag_cycles;
    bit flush_after;

    // Arguments go through setup, because a constructor's narrow arguments are not masked in one simulator.
    function new();
    endfunction

    function void setup(bit indexed_op, bit [47:0] base_address, bit [31:0] stride_field, int length, int shift);
      indexed = indexed_op;
      base = base_address;
      stride = stride_field;
      vl = length;
      scale = shift;
      reserved = 0;
      index = new[length];
      address = new[length];
      known = new[length];
      ready_cycle = new[length];
      beats_matched = 0;
      accepted = 0;
      accept_cycle = 0;
      beats_lag = 0;
      lag_cycles = 0;
      flush_after = 1;
      for (int element = 0; element < length; element++) begin
        index[element] = 0;
        address[element] = 0;
        known[element] = 0;
        ready_cycle[element] = 0;
      end
    endfunction

    function int beats();
      return (vl + 7) / 8;
    endfunction

    function bit [95:0] pack();
      bit [95:0] data;
      bit [7:0] length_m1;
      length_m1 = 8'(vl - 1);
      data = 0;
      data[47:0] = base;
      data[79:48] = stride;
      data[87:80] = length_m1;
      data[89:88] = 2'(scale);
      data[90] = indexed;
      data[95:91] = reserved;
      return data;
    endfunction

    function bit [47:0] strided_address(int element);
      bit [47:0] origin;
      bit [47:0] step;
      bit [47:0] count;
      origin = {base[47:3], 3'b000};
      step = {{16{stride[31]}}, stride[31:3], 3'b000};
      count = 48'(element);
      return origin + count * step;
    endfunction

    function bit [47:0] indexed_address(bit [63:0] index_value);
      bit [63:0] shifted;
      bit [47:0] result;
      shifted = index_value << scale;
      result = {base[47:3], 3'b000} + shifted[47:0];
      result[2:0] = 3'b000;
      return result;
    endfunction

    // Beat k of the index data; lanes past vl get filler
    function bit [511:0] index_beat(int beat, Rng rng);
      bit [511:0] data;
      for (int lane = 0; lane < 8; lane++) begin
        int element;
        element = 8 * beat + lane;
        if (element < vl) begin
          data[64 * lane +: 64] = index[element];
        end else begin
          data[64 * lane +: 64] = rng.next();
        end
      end
      return data;
    endfunction
  endclass

  // Requests of one channel under the closing rules of the merge window
  class WindowModel;
    bit [41:0] open_block[$];
    bit [15:0] open_mask[$];
    int open_count[$];
    longint open_cycle[$];
    bit [31:0] open_words[$];
    int open_id[$];
    bit [41:0] expect_block[$];
    bit [15:0] expect_mask[$];
    bit [31:0] expect_words[$];
    int expect_id[$];
    int next_id;
    bit marked_valid;
    bit [41:0] marked_block;
    int marked_id;
    int share_closed_id[$];
    int share_next_id[$];
    int share_word[$];

    function new();
      clear();
    endfunction

    function void clear();
      open_block.delete();
      open_mask.delete();
      open_count.delete();
      open_cycle.delete();
      open_words.delete();
      open_id.delete();
      expect_block.delete();
      expect_mask.delete();
      expect_words.delete();
      expect_id.delete();
      next_id = 0;
      marked_valid = 0;
      share_closed_id.delete();
      share_next_id.delete();
      share_word.delete();
    endfunction

    // Join the open entry of the block or allocate one, and close on eight slots or a mark
    function void add(bit [41:0] block, int word, bit mark, longint cycle);
      int found;
      int shared_id;

      // Note the element right behind a mark on its block, which may share the closing entry
      shared_id = marked_valid && marked_block == block ? marked_id : -1;
      marked_valid = 0;

      found = -1;
      for (int position = 0; position < open_block.size(); position++) begin
        if (found < 0 && open_block[position] == block) begin
          found = position;
        end
      end
      if (found < 0) begin
        open_block.push_back(block);
        open_mask.push_back(16'd0);
        open_count.push_back(0);
        open_cycle.push_back(cycle);
        open_words.push_back(32'd0);
        open_id.push_back(next_id);
        next_id++;
        found = open_block.size() - 1;
      end
      if (shared_id >= 0) begin
        share_closed_id.push_back(shared_id);
        share_next_id.push_back(open_id[found]);
        share_word.push_back(word);
      end
      open_mask[found] = open_mask[found] | (16'd3 << (2 * word));
      open_count[found] = open_count[found] + 1;
      open_words[found][4 * word +: 4] = open_words[found][4 * word +: 4] + 4'd1;
      if (open_count[found] == 8 || mark) begin
        if (mark && open_count[found] < 8) begin
          marked_valid = 1;
          marked_block = block;
          marked_id = open_id[found];
        end
        close(found);
      end
    endfunction

    function void close(int position);
      expect_block.push_back(open_block[position]);
      expect_mask.push_back(open_mask[position]);
      expect_words.push_back(open_words[position]);
      expect_id.push_back(open_id[position]);
      drop_open(position);
    endfunction

    function void drop_open(int position);
      open_block.delete(position);
      open_mask.delete(position);
      open_count.delete(position);
      open_cycle.delete(position);
      open_words.delete(position);
      open_id.delete(position);
    endfunction

    // Word counts and mask of an entry with one element of a word taken out
    function bit [47:0] without_word(bit [31:0] words, bit [15:0] mask, int word);
      words[4 * word +: 4] = words[4 * word +: 4] - 4'd1;
      if (words[4 * word +: 4] == 4'd0) begin
        mask = mask & ~(16'd3 << (2 * word));
      end
      return {mask, words};
    endfunction

    // Keep a pending mark, because the next operation's first element can still join its entry
    function void flush();
      while (open_block.size() > 0) begin
        close(0);
      end
    endfunction

    // Take one element out of the entry that followed a shared mark, closed or open; 0 when that entry is gone or full
    function bit unshare(int id, int word);
      for (int position = 0; position < expect_id.size(); position++) begin
        if (expect_id[position] == id) begin
          int count;
          count = 0;
          for (int slot = 0; slot < 8; slot++) begin
            count += int'(expect_words[position][4 * slot +: 4]);
          end

          // Refuse an entry that closed on eight slots, because without the element it would have stayed open
          if (count == 0 || count == 8) begin
            return 0;
          end
          {expect_mask[position], expect_words[position]} = without_word(expect_words[position], expect_mask[position], word);
          if (expect_words[position] == 32'd0) begin
            expect_block.delete(position);
            expect_mask.delete(position);
            expect_words.delete(position);
            expect_id.delete(position);
          end
          return 1;
        end
      end
      for (int position = 0; position < open_id.size(); position++) begin
        if (open_id[position] == id) begin
          {open_mask[position], open_words[position]} = without_word(open_words[position], open_mask[position], word);
          open_count[position] = open_count[position] - 1;
          if (open_count[position] == 0) begin
            drop_open(position);
          end
          return 1;
        end
      end
      return 0;
    endfunction

    // Match a request: 1 as expected, 0 no such block, 2 another mask, 3 an entry of several elements closed before the reach.
    // An open entry of one element may close at any time, by age or eviction. One that several elements joined closes only once
    // the reach has passed, because the phases held to these rules either stay below the eviction point while it is open or keep
    // it behind enough older entries of one element that no eviction reaches it.
    // An entry closed by a mark may also hold the next element of its block, which can arrive beside the mark in one window
    // cycle, and that element is then missing from the entry it opened.
    function int take(bit [41:0] block, bit [15:0] mask, longint cycle, int reach, output bit [15:0] expected);
      expected = 16'd0;
      for (int position = 0; position < expect_block.size(); position++) begin
        if (expect_block[position] == block) begin
          int id;
          bit shared;
          expected = expect_mask[position];
          id = expect_id[position];
          expect_block.delete(position);
          expect_mask.delete(position);
          expect_words.delete(position);
          expect_id.delete(position);
          shared = 0;
          for (int share = 0; share < share_closed_id.size(); share++) begin
            if (share_closed_id[share] == id) begin
              bit [15:0] joined;
              joined = expected | (16'd3 << (2 * share_word[share]));
              if (mask != expected && mask == joined && unshare(share_next_id[share], share_word[share])) begin
                shared = 1;
              end
              share_closed_id.delete(share);
              share_next_id.delete(share);
              share_word.delete(share);
              break;
            end
          end
          return mask == expected || shared ? 1 : 2;
        end
      end
      for (int position = 0; position < open_block.size(); position++) begin
        if (open_block[position] == block) begin
          expected = open_mask[position];
          if (expected != mask) begin
            return 2;
          end
          if (open_count[position] > 1 && cycle < open_cycle[position] + reach) begin
            return 3;
          end
          open_block.delete(position);
          open_mask.delete(position);
          open_count.delete(position);
          open_cycle.delete(position);
          open_words.delete(position);
          open_id.delete(position);
          return 1;
        end
      end
      return 0;
    endfunction
  endclass

  // Reference model and scoreboard
  class RefModel;
    Op pending[$];
    Op waiting[$];
    bit [511:0] beat_data[$];
    longint beat_cycle[$];
    int head_beat;
    int unsigned accepted_count[word_key_t];
    int unsigned requested_count[word_key_t];
    longint served_after[word_key_t];
    bit [31:0] ops_accepted;
    bit [31:0] elements_written;
    bit [31:0] requests;
    bit [31:0] responses;
    longint elements_registered;
    longint words_requested;
    int unsigned op_number;
    int unsigned channel_elements[4];
    bit exact_on;
    int exact_reach;
    Op exact_ops[$];
    int exact_cursor;
    WindowModel window[4];

    function new();
      for (int channel = 0; channel < 4; channel++) begin
        window[channel] = new();
      end
      clear();
    endfunction

    function void clear();
      pending.delete();
      waiting.delete();
      beat_data.delete();
      beat_cycle.delete();
      head_beat = 0;
      accepted_count.delete();
      requested_count.delete();
      served_after.delete();
      ops_accepted = 0;
      elements_written = 0;
      requests = 0;
      responses = 0;
      elements_registered = 0;
      words_requested = 0;
      op_number = 0;
      for (int channel = 0; channel < 4; channel++) begin
        channel_elements[channel] = 0;
        window[channel].clear();
      end
      exact_on = 0;
      exact_reach = REACH_RESET;
      exact_ops.delete();
      exact_cursor = 0;
    endfunction

    function bit idle();
      return pending.size() == 0 && beat_data.size() == 0;
    endfunction

    function void register_element(Op op, int element, bit [47:0] element_address, longint cycle);
      word_key_t key;
      op.address[element] = element_address;
      op.known[element] = 1;
      op.ready_cycle[element] = cycle;
      key = key_of(element_address);
      if (accepted_count.exists(key)) begin
        accepted_count[key] = accepted_count[key] + 1;
      end else begin
        accepted_count[key] = 1;
      end
      elements_registered++;
      channel_elements[channel_of(element_address)]++;
    endfunction

    function void accept_op(Op op, longint cycle);
      op.accepted = 1;
      op.accept_cycle = cycle;
      op.number = op_number;
      op_number++;
      ops_accepted++;
      pending.push_back(op);
      if (exact_on) begin
        exact_ops.push_back(op);
      end
      if (op.indexed) begin
        waiting.push_back(op);
        match_beats(cycle);
      end else begin
        for (int element = 0; element < op.vl; element++) begin
          register_element(op, element, op.strided_address(element), cycle);
        end
        exact_advance();
      end
    endfunction

    function void accept_beat(bit [511:0] data, longint cycle);
      beat_data.push_back(data);
      beat_cycle.push_back(cycle);
      match_beats(cycle);
    endfunction

    function void match_beats(longint cycle);
      while (waiting.size() > 0 && beat_data.size() > 0) begin
        Op op;
        bit [511:0] data;
        int beat;
        op = waiting[0];
        data = beat_data.pop_front();
        void'(beat_cycle.pop_front());
        beat = op.beats_matched;
        for (int lane = 0; lane < 8; lane++) begin
          int element;
          element = 8 * beat + lane;
          if (element < op.vl) begin
            register_element(op, element, op.indexed_address(data[64 * lane +: 64]), cycle);
          end
        end
        op.beats_matched++;
        if (op.beats_matched == op.beats()) begin
          void'(waiting.pop_front());
        end
      end
      exact_advance();
    endfunction

    // Feed the window models the known elements, operation by operation in acceptance order
    function void exact_advance();
      while (exact_ops.size() > 0) begin
        Op op;
        op = exact_ops[0];
        while (exact_cursor < op.vl && op.known[exact_cursor]) begin
          bit [47:0] element_address;
          bit mark;
          element_address = op.address[exact_cursor];
          mark = exact_cursor == op.vl - 1;
          if (!op.indexed && !mark && op.address[exact_cursor + 1][47:6] != element_address[47:6]) begin
            mark = 1;
          end
          window[channel_of(element_address)].add(element_address[47:6], int'(element_address[5:3]), mark, op.ready_cycle[exact_cursor]);
          exact_cursor++;
        end
        if (exact_cursor < op.vl) begin
          return;
        end
        if (op.flush_after) begin
          for (int channel = 0; channel < 4; channel++) begin
            window[channel].flush();
          end
        end
        void'(exact_ops.pop_front());
        exact_cursor = 0;
      end
    endfunction

    // Requests that the window models expected and did not see
    function void exact_finish(string label);
      for (int channel = 0; channel < 4; channel++) begin
        if (window[channel].open_block.size() > 0) begin
          report_error($sformatf("%s: channel %0d model still has %0d open entries", label, channel, window[channel].open_block.size()));
        end
        if (window[channel].expect_block.size() > 0) begin
          report_error($sformatf("%s: channel %0d never requested block %012h mask %04h (%0d requests missing)", label, channel, {window[channel].expect_block[0], 6'd0}, window[channel].expect_mask[0], window[channel].expect_block.size()));
        end
        window[channel].clear();
      end
      if (exact_ops.size() > 0) begin
        report_error($sformatf("%s: %0d operations not fed to the window models", label, exact_ops.size()));
      end
      exact_ops.delete();
      exact_cursor = 0;
      exact_on = 0;
    endfunction

    // Check one writeback beat against the head operation
    function void writeback(bit [7:0] mask, bit [511:0] data, longint cycle);
      Op op;
      int count;
      bit [7:0] expected_mask;
      if (pending.size() == 0) begin
        report_error($sformatf("writeback beat with no operation in flight (mask %02h)", mask));
        return;
      end
      op = pending[0];
      count = op.vl - 8 * head_beat;
      if (count > 8) begin
        count = 8;
      end
      expected_mask = 8'((9'd1 << count) - 1);
      if (mask !== expected_mask) begin
        report_error($sformatf("op %0d beat %0d: wb_mask %02h, expected %02h", op.number, head_beat, mask, expected_mask));
      end
      for (int lane = 0; lane < 8; lane++) begin
        bit [63:0] got;
        got = data[64 * lane +: 64];
        if (lane < count) begin
          int element;
          word_key_t key;
          bit [63:0] expected;
          element = 8 * head_beat + lane;
          if (!op.known[element]) begin
            report_error($sformatf("op %0d element %0d written back before its index was accepted", op.number, element));
            continue;
          end
          expected = memory_word(op.address[element]);
          if (got !== expected) begin
            report_error($sformatf("op %0d element %0d (address %012h): data %016h, expected %016h", op.number, element, op.address[element], got, expected));
          end
          key = key_of(op.address[element]);
          if (!served_after.exists(key) || served_after[key] <= op.ready_cycle[element]) begin
            report_error($sformatf("op %0d element %0d (address %012h) written back before a response that covers it", op.number, element, op.address[element]));
          end
        end else if (got !== 64'd0) begin
          report_error($sformatf("op %0d beat %0d: lane %0d without mask bit is %016h, expected zero", op.number, head_beat, lane, got));
        end
      end
      elements_written = elements_written + 32'(count);
      head_beat++;
      if (head_beat == op.beats()) begin
        void'(pending.pop_front());
        head_beat = 0;
      end
    endfunction

    // Account one transferred request against the elements waiting for it
    function void request(int channel, bit [47:0] block, bit [15:0] mask, longint cycle);
      requests++;
      if (exact_on) begin
        bit [15:0] expected;
        case (window[channel].take(block[47:6], mask, cycle, exact_reach, expected))
          0: report_error($sformatf("channel %0d: request %012h mask %04h, where the closing rules give no request of that block", channel, block, mask));
          2: report_error($sformatf("channel %0d: request %012h mask %04h, where the closing rules give mask %04h", channel, block, mask, expected));
          3: report_error($sformatf("channel %0d: request %012h mask %04h closes an entry of several elements before the merge reach", channel, block, mask));
          default: begin
          end
        endcase
      end
      for (int word = 0; word < 8; word++) begin
        word_key_t key;
        if (!mask[2 * word]) begin
          continue;
        end
        key = {block[47:6], 3'(word)};
        words_requested++;
        if (!accepted_count.exists(key)) begin
          report_error($sformatf("channel %0d: request %012h asks for word %0d, where no element was accepted", channel, block, word));
          continue;
        end
        if (!requested_count.exists(key)) begin
          requested_count[key] = 0;
        end
        if (requested_count[key] >= accepted_count[key]) begin
          report_error($sformatf("channel %0d: request %012h asks for word %0d more often (%0d) than elements were accepted (%0d)", channel, block, word, requested_count[key] + 1, accepted_count[key]));
        end
        requested_count[key] = requested_count[key] + 1;
      end
    endfunction

    function void response(bit [47:0] block, bit [15:0] mask, longint request_cycle);
      responses++;
      for (int word = 0; word < 8; word++) begin
        word_key_t key;
        if (!mask[2 * word]) begin
          continue;
        end
        key = {block[47:6], 3'(word)};
        if (!served_after.exists(key) || served_after[key] < request_cycle) begin
          served_after[key] = request_cycle;
        end
      end
    endfunction
  endclass

  // Memory fabric of one channel
  class Fabric;
    int channel;
    Rng rng;
    RefModel model;
    int ready_percent;
    bit ready_after_valid;
    int latency_min;
    int latency_max;
    bit oldest_first;
    bit single_word;
    bit busy[64];
    bit sent[64];
    bit [47:0] block[64];
    bit [15:0] mask[64];
    longint request_cycle[64];
    longint due[64];
    longint freed_cycle[64];
    int outstanding;
    int credits;
    bit credit_q;
    bit req_ready;
    bit rsp_valid;
    bit [5:0] rsp_id;
    bit [511:0] rsp_data;
    bit held;
    bit [47:0] held_addr;
    bit [15:0] held_mask;
    bit [5:0] held_id;
    bit hold;
    int release_count;
    int last_sent;
    int last_request;
    int quick_reuse;
    bit log_on;
    longint log_cycle[$];
    bit [47:0] log_block[$];

    function new(int channel_number, Rng source, RefModel reference);
      channel = channel_number;
      rng = source;
      model = reference;
      ready_percent = 100;
      ready_after_valid = 0;
      latency_min = 24;
      latency_max = 24;
      oldest_first = 1;
      single_word = 0;
      clear();
      credits = 0;
    endfunction

    function void clear();
      for (int id = 0; id < 64; id++) begin
        busy[id] = 0;
        sent[id] = 0;
        block[id] = 0;
        mask[id] = 0;
        request_cycle[id] = 0;
        due[id] = 0;
        freed_cycle[id] = -1;
      end
      outstanding = 0;
      credit_q = 0;
      req_ready = 0;
      rsp_valid = 0;
      rsp_id = 0;
      rsp_data = 0;
      held = 0;
      held_addr = 0;
      held_mask = 0;
      held_id = 0;
      hold = 0;
      release_count = 0;
      last_sent = -1;
      last_request = -1;
      quick_reuse = 0;
      log_on = 0;
      log_cycle.delete();
      log_block.delete();
    endfunction

    // Fabric state at the end of the core reset
    function void start(int initial_credits);
      clear();
      credits = initial_credits;
    endfunction

    function bit [511:0] block_data(bit [47:0] address, bit [15:0] word_mask);
      bit [511:0] data;
      for (int word = 0; word < 8; word++) begin
        bit [63:0] value;
        value = memory_word(address + 48'(8 * word));
        // Words outside the mask are inverted, so that a missing mask bit shows in the data.
        data[64 * word +: 64] = word_mask[2 * word] ? value : ~value;
      end
      return data;
    endfunction

    // One core_clk edge outside the core reset
    function void step(longint cycle, bit valid, bit [47:0] addr, bit [15:0] word_mask, bit [5:0] id, bit credit);
      int candidates[$];
      int pick;

      // Take the response that was presented at this edge
      if (rsp_valid) begin
        model.response(block[rsp_id], mask[rsp_id], request_cycle[rsp_id]);
        if (log_on) begin
          log_cycle.push_back(cycle);
          log_block.push_back(block[rsp_id]);
        end
        busy[rsp_id] = 0;
        sent[rsp_id] = 0;
        freed_cycle[rsp_id] = cycle;
        outstanding--;
      end

      // Count the credit registered at the last edge
      if (credit_q) begin
        credits++;
        if (credits > 8) begin
          report_error($sformatf("channel %0d: response credit returned beyond 8", channel));
        end
      end
      credit_q = credit;

      // Hold a request until it is taken
      if (held) begin
        if (!valid) begin
          report_error($sformatf("channel %0d: req_valid fell before req_ready", channel));
        end else if (addr !== held_addr || word_mask !== held_mask || id !== held_id) begin
          report_error($sformatf("channel %0d: request changed while waiting (%012h/%04h/%0d to %012h/%04h/%0d)", channel, held_addr, held_mask, held_id, addr, word_mask, id));
        end
      end

      // Check and record a transferred request
      if (valid && req_ready) begin
        check_request(cycle, addr, word_mask, id);
        held = 0;
      end else if (valid) begin
        held = 1;
        held_addr = addr;
        held_mask = word_mask;
        held_id = id;
      end else begin
        held = 0;
      end

      // Choose the response for the next edge, unless responses are held back
      rsp_valid = 0;
      if (credits > 0 && (!hold || release_count > 0)) begin
        for (int slot = 0; slot < 64; slot++) begin
          if (busy[slot] && !sent[slot] && due[slot] <= cycle + 1) begin
            candidates.push_back(slot);
          end
        end
      end
      if (candidates.size() > 0) begin
        if (oldest_first) begin
          pick = candidates[0];
          foreach (candidates[position]) begin
            if (request_cycle[candidates[position]] < request_cycle[pick]) begin
              pick = candidates[position];
            end
          end
        end else begin
          pick = candidates[rng.below(candidates.size())];
        end
        sent[pick] = 1;
        credits--;
        last_sent = pick;
        if (hold) begin
          release_count--;
        end
        rsp_valid = 1;
        rsp_id = 6'(pick);
        rsp_data = block_data(block[pick], mask[pick]);
      end else begin
        rsp_id = 6'(rng.below(64));
        rsp_data = {8{rng.next()}};
      end

      // Choose req_ready for the next edge. A fabric may hold ready low until it sees a request waiting, so req_valid must
      // never wait for req_ready.
      req_ready = rng.chance(ready_percent) && (!ready_after_valid || held);
    endfunction

    function void check_request(longint cycle, bit [47:0] addr, bit [15:0] word_mask, bit [5:0] id);
      int words;
      int latency;
      if (addr[5:0] != 0) begin
        report_error($sformatf("channel %0d: request address %012h is not block aligned", channel, addr));
      end
      if (channel_of(addr) != 2'(channel)) begin
        report_error($sformatf("channel %0d: request address %012h belongs to channel %0d", channel, addr, channel_of(addr)));
      end
      words = 0;
      for (int word = 0; word < 8; word++) begin
        if (word_mask[2 * word] != word_mask[2 * word + 1]) begin
          report_error($sformatf("channel %0d: request mask %04h splits word %0d", channel, word_mask, word));
        end
        if (word_mask[2 * word]) begin
          words++;
        end
      end
      if (words == 0) begin
        report_error($sformatf("channel %0d: request %012h with an empty mask", channel, addr));
      end
      if (single_word && words != 1) begin
        report_error($sformatf("channel %0d: request %012h mask %04h serves more than one element while merge_off is set", channel, addr, word_mask));
      end
      if (busy[id]) begin
        report_error($sformatf("channel %0d: request ID %0d is already outstanding", channel, id));
      end else if (freed_cycle[id] == cycle) begin
        report_error($sformatf("channel %0d: request ID %0d reused in the cycle its response arrived", channel, id));
      end
      if (freed_cycle[id] >= 0 && cycle - freed_cycle[id] <= 4) begin
        quick_reuse++;
      end
      last_request = id;
      model.request(channel, {addr[47:6], 6'd0}, word_mask, cycle);
      if (!busy[id]) begin
        outstanding++;
      end
      busy[id] = 1;
      sent[id] = 0;
      block[id] = {addr[47:6], 6'd0};
      mask[id] = word_mask;
      request_cycle[id] = cycle;
      latency = rng.range(latency_min, latency_max);
      due[id] = cycle + latency;
    endfunction
  endclass

  // Return path of the four partitions, cycle by cycle: the splitter's walkers, the return lanes and the bank arbiter.
  // Cycle c ends at the bench's edge c. A response captured at edge a is walked in cycle a + 3, written into its return
  // buffer at the end of a + 4 and presented in a + 6 at the earliest. In a cycle with rotation t, partition n holds pair
  // (n + t) mod 4, and t is (c + phase) mod 4. Each response may carry at most one element per return lane.
  localparam int RETURN_DEPTH = 8;

  class ReturnModel;
    int element_row[$];
    int element_bank[$];
    longint response_cycle[$];
    int response_channel[$];
    int response_even[$];
    int response_odd[$];
    longint grant_cycle[$];
    int refusals;
    int deepest[8];

    bit entry_valid [8][RETURN_DEPTH];
    int entry_element [8][RETURN_DEPTH];
    longint entry_stamp [8][RETURN_DEPTH];
    int shown [8];
    int shown_last [8];
    bit granted [8];
    int incoming [8];
    int walk_position [8];
    int walk_element [8][$];
    longint walk_ready [8][$];

    function new();
    endfunction

    function int add_element(int row, int bank);
      element_row.push_back(row);
      element_bank.push_back(bank);
      return element_row.size() - 1;
    endfunction

    function void add_response(longint cycle, int channel, int even, int odd);
      response_cycle.push_back(cycle);
      response_channel.push_back(channel);
      response_even.push_back(even);
      response_odd.push_back(odd);
    endfunction

    function int rotation(longint cycle, int phase);
      return int'((cycle + longint'(phase)) % 4);
    endfunction

    function int free_entries(int lane);
      int count;
      count = 0;
      for (int entry = 0; entry < RETURN_DEPTH; entry++) begin
        if (!entry_valid[lane][entry]) begin
          count++;
        end
      end
      return count;
    endfunction

    // Pass an entry without an element of the lane and work on the next in the same cycle; take only with a free entry
    // beyond the element on its way
    function int walk(int lane, longint cycle, bit in_flight);
      int position;
      int taken;
      position = walk_position[lane];
      taken = -1;
      if (position < walk_element[lane].size() && walk_ready[lane][position] <= cycle && walk_element[lane][position] < 0) begin
        position++;
      end
      if (position < walk_element[lane].size() && walk_ready[lane][position] <= cycle) begin
        if (walk_element[lane][position] < 0) begin
          position++;
        end else if (free_entries(lane) - int'(in_flight) >= 1) begin
          taken = walk_element[lane][position];
          position++;
        end
      end
      walk_position[lane] = position;
      return taken;
    endfunction

    // Oldest element of the best rank against pair p, leaving out the one shown now and the one shown last cycle if granted.
    // With drop_six set, lane 1 leaves entry 6 out of ranks 3 and 4 after a cycle without a grant (a faulty lane, for the
    // self-test of a phase).
    function int choose(int lane, int pair, bit drop_six);
      int order [4];
      order = '{pair, pair ^ 3, pair ^ 1, pair ^ 2};
      for (int rank = 0; rank < 4; rank++) begin
        int best;
        bit found;
        best = -1;
        found = 0;
        for (int entry = 0; entry < RETURN_DEPTH; entry++) begin
          if (!entry_valid[lane][entry] || entry == shown[lane] || (entry == shown_last[lane] && granted[lane])) begin
            continue;
          end
          if (element_bank[entry_element[lane][entry]] / 2 != order[rank]) begin
            continue;
          end
          found = 1;
          if (drop_six && lane % 2 == 1 && !granted[lane] && rank >= 2 && entry == 6) begin
            continue;
          end
          if (best < 0 || entry_stamp[lane][entry] < entry_stamp[lane][best]) begin
            best = entry;
          end
        end
        if (found) begin
          return best;
        end
      end
      return -1;
    endfunction

    // Run every response through the return path; 0 if an element is still ungranted 2000 cycles after the first response
    function bit run(int phase, bit drop_six);
      longint first;
      longint stamp;
      int left;
      grant_cycle.delete();
      foreach (element_row[element]) begin
        grant_cycle.push_back(-1);
      end
      refusals = 0;
      for (int lane = 0; lane < 8; lane++) begin
        for (int entry = 0; entry < RETURN_DEPTH; entry++) begin
          entry_valid[lane][entry] = 0;
          entry_element[lane][entry] = -1;
          entry_stamp[lane][entry] = 0;
        end
        shown[lane] = -1;
        shown_last[lane] = -1;
        granted[lane] = 0;
        incoming[lane] = -1;
        walk_position[lane] = 0;
        walk_element[lane].delete();
        walk_ready[lane].delete();
        deepest[lane] = 0;
      end
      if (response_cycle.size() == 0) begin
        return 0;
      end
      first = response_cycle[0];
      foreach (response_cycle[response]) begin
        int channel;
        channel = response_channel[response];
        walk_element[2 * channel].push_back(response_even[response]);
        walk_ready[2 * channel].push_back(response_cycle[response] + 3);
        walk_element[2 * channel + 1].push_back(response_odd[response]);
        walk_ready[2 * channel + 1].push_back(response_cycle[response] + 3);
        if (response_cycle[response] < first) begin
          first = response_cycle[response];
        end
      end
      left = element_row.size();
      stamp = 0;

      for (longint cycle = first; left > 0; cycle++) begin
        int writing [8];
        int taken [8];
        int selected [8];
        bit grant_next [8];
        if (cycle > first + 2000) begin
          return 0;
        end

        // Walk the response buffer
        for (int lane = 0; lane < 8; lane++) begin
          writing[lane] = incoming[lane];
          taken[lane] = walk(lane, cycle, writing[lane] >= 0);
        end

        // Choose next cycle's presentations
        for (int lane = 0; lane < 8; lane++) begin
          selected[lane] = choose(lane, (lane / 2 + rotation(cycle + 1, phase)) % 4, drop_six);
        end

        // Arbitrate this cycle's presentations, bank by bank from the owner of the pair
        for (int lane = 0; lane < 8; lane++) begin
          grant_next[lane] = 0;
        end
        for (int bank = 0; bank < 8; bank++) begin
          int owner;
          int asking;
          int winner;
          owner = (bank / 2 - rotation(cycle, phase) + 4) % 4;
          asking = 0;
          winner = -1;
          for (int step = 0; step < 4; step++) begin
            int lane;
            lane = 2 * ((owner + step) % 4) + bank % 2;
            if (shown[lane] >= 0 && element_bank[entry_element[lane][shown[lane]]] == bank) begin
              asking++;
              if (winner < 0) begin
                winner = lane;
              end
            end
          end
          if (winner >= 0) begin
            grant_next[winner] = 1;
            grant_cycle[entry_element[winner][shown[winner]]] = cycle;
            left--;
            refusals += asking - 1;
          end
        end

        // Clock edge: the granted element leaves, the walked one is written into the lowest entry free before the edge
        for (int lane = 0; lane < 8; lane++) begin
          int accepted;
          int target;
          int held;
          accepted = granted[lane] ? shown_last[lane] : -1;
          target = -1;
          if (writing[lane] >= 0) begin
            for (int entry = RETURN_DEPTH - 1; entry >= 0; entry--) begin
              if (!entry_valid[lane][entry]) begin
                target = entry;
              end
            end
          end
          if (accepted >= 0) begin
            entry_valid[lane][accepted] = 0;
          end
          if (target >= 0) begin
            stamp++;
            entry_valid[lane][target] = 1;
            entry_element[lane][target] = writing[lane];
            entry_stamp[lane][target] = stamp;
          end
          held = RETURN_DEPTH - free_entries(lane);
          if (held > deepest[lane]) begin
            deepest[lane] = held;
          end
          shown_last[lane] = shown[lane];
          shown[lane] = selected[lane];
          granted[lane] = grant_next[lane];
          incoming[lane] = taken[lane];
        end
      end
      return 1;
    endfunction

    // Writeback cycle of each row: its last grant plus 4, and one cycle after the row before it at the earliest
    function void writeback_cycles(int rows, output longint beats[$]);
      longint last [$];
      beats.delete();
      for (int row = 0; row < rows; row++) begin
        last.push_back(-1);
      end
      foreach (element_row[element]) begin
        if (grant_cycle[element] > last[element_row[element]]) begin
          last[element_row[element]] = grant_cycle[element];
        end
      end
      for (int row = 0; row < rows; row++) begin
        longint cycle;
        cycle = last[row] + 4;
        if (row > 0 && beats[row - 1] + 1 > cycle) begin
          cycle = beats[row - 1] + 1;
        end
        beats.push_back(cycle);
      end
    endfunction
  endclass

  // Register-ring packet
  typedef enum int {PASS_ON, SERVE_WRITE, SERVE_READ, CUT_OWN} packet_kind_t;

  class RingPacket;
    bit [7:0] bytes[6];
    int length;
    int gap;
    int after_release;
    int release_serial;
    packet_kind_t kind;
    bit task_expect;
    bit taken;
    bit [31:0] expect_value;
    bit [31:0] expect_mask;
    bit use_range;
    bit [31:0] range_low;
    bit [31:0] range_high;
    bit [31:0] value;
    bit done;
    bit aborted;
    longint first_edge;
    longint last_edge;

    function new();
    endfunction

    function void setup(bit write, bit done_bit, bit [1:0] reserved, bit [3:0] node, bit [7:0] register, bit [31:0] data, int count, int gap_cycles);
      bytes[0] = {write, done_bit, reserved, node};
      bytes[1] = register;
      bytes[2] = data[7:0];
      bytes[3] = data[15:8];
      bytes[4] = data[23:16];
      bytes[5] = data[31:24];
      length = count;
      gap = gap_cycles;
      after_release = -1;
      release_serial = 0;
      task_expect = 0;
      if (node != 4'd2 || done_bit) begin
        kind = PASS_ON;
      end else if (count < 6) begin
        kind = CUT_OWN;
      end else if (write) begin
        kind = SERVE_WRITE;
      end else begin
        kind = SERVE_READ;
      end
      taken = 1;
      expect_value = 0;
      expect_mask = 0;
      use_range = 0;
      range_low = 0;
      range_high = 0;
      value = 0;
      done = 0;
      aborted = 0;
      first_edge = 0;
      last_edge = 0;
    endfunction

    function bit is_write();
      return bytes[0][7];
    endfunction

    function bit [31:0] data_word();
      return {bytes[5], bytes[4], bytes[3], bytes[2]};
    endfunction
  endclass

endpackage
