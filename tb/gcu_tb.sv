// GCU top-level testbench

`timescale 1ns/1ps

module gcu_tb;
  import gcu_tb_pkg::*;

  localparam int CORE_SETTLE = 12;
  localparam int RING_SETTLE = 5;
  localparam int RING_TAKE = 6;
  localparam int PROGRESS_LIMIT = 3000;
  localparam bit [31:0] ID_VALUE = 32'h4743_5501;
  localparam bit [31:0] CFG_RESET = 32'(REACH_RESET);
  localparam bit [31:0] CFG_BITS = 32'h0000_013F;
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CFG = 8'h04;
  localparam bit [7:0] REG_STATUS = 8'h08;
  localparam bit [7:0] REG_SNAP = 8'h0C;
  localparam bit [7:0] REG_OPS = 8'h10;
  localparam bit [7:0] REG_ELEMS = 8'h14;
  localparam bit [7:0] REG_REQS = 8'h18;
  localparam bit [7:0] REG_RSPS = 8'h1C;
  localparam bit [7:0] REG_REFUSED = 8'h20;
  localparam bit [7:0] REG_EVICT = 8'h24;

  // Run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real core_period = 1.25;
  real ring_period = 10.0;
  real ring_phase = 0.0;
  int core_reset_length = 32;
  int ring_reset_length = 4;
  real run_limit_ns = 200000.0;
  int fabric_latency = 24;
  string trace_stream = "";
  longint trace_from = 0;
  longint trace_cycles = 60;

  // Clocks, resets and scan
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = 20'd0;
  wire [19:0] scan_out;

  // Operation, index and writeback ports
  logic op_valid = 1'b0;
  wire op_ready;
  logic [95:0] op_data = 96'd0;
  logic idx_valid = 1'b0;
  wire idx_ready;
  logic [511:0] idx_data = 512'd0;
  wire wb_valid;
  wire [7:0] wb_mask;
  wire [511:0] wb_data;

  // Channel ports
  logic req_ready [4] = '{default: 1'b0};
  wire req_valid [4];
  wire [47:0] req_addr [4];
  wire [15:0] req_mask [4];
  wire [5:0] req_id [4];
  logic rsp_valid [4] = '{default: 1'b0};
  logic [5:0] rsp_id [4] = '{default: 6'd0};
  logic [511:0] rsp_data [4] = '{default: 512'd0};
  wire rsp_credit [4];

  // Ring ports
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'd0;
  wire ring_out_valid;
  wire [7:0] ring_out_data;

  gcu dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_data(op_data),
    .idx_valid(idx_valid),
    .idx_ready(idx_ready),
    .idx_data(idx_data),
    .wb_valid(wb_valid),
    .wb_mask(wb_mask),
    .wb_data(wb_data),
    .ch0_req_valid(req_valid[0]),
    .ch0_req_ready(req_ready[0]),
    .ch0_req_addr(req_addr[0]),
    .ch0_req_mask(req_mask[0]),
    .ch0_req_id(req_id[0]),
    .ch0_rsp_valid(rsp_valid[0]),
    .ch0_rsp_id(rsp_id[0]),
    .ch0_rsp_data(rsp_data[0]),
    .ch0_rsp_credit(rsp_credit[0]),
    .ch1_req_valid(req_valid[1]),
    .ch1_req_ready(req_ready[1]),
    .ch1_req_addr(req_addr[1]),
    .ch1_req_mask(req_mask[1]),
    .ch1_req_id(req_id[1]),
    .ch1_rsp_valid(rsp_valid[1]),
    .ch1_rsp_id(rsp_id[1]),
    .ch1_rsp_data(rsp_data[1]),
    .ch1_rsp_credit(rsp_credit[1]),
    .ch2_req_valid(req_valid[2]),
    .ch2_req_ready(req_ready[2]),
    .ch2_req_addr(req_addr[2]),
    .ch2_req_mask(req_mask[2]),
    .ch2_req_id(req_id[2]),
    .ch2_rsp_valid(rsp_valid[2]),
    .ch2_rsp_id(rsp_id[2]),
    .ch2_rsp_data(rsp_data[2]),
    .ch2_rsp_credit(rsp_credit[2]),
    .ch3_req_valid(req_valid[3]),
    .ch3_req_ready(req_ready[3]),
    .ch3_req_addr(req_addr[3]),
    .ch3_req_mask(req_mask[3]),
    .ch3_req_id(req_id[3]),
    .ch3_rsp_valid(rsp_valid[3]),
    .ch3_rsp_id(rsp_id[3]),
    .ch3_rsp_data(rsp_data[3]),
    .ch3_rsp_credit(rsp_credit[3]),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // Core-side state
  Rng rng;
  RefModel model;
  Fabric fabric [4];
  Op op_queue [$];
  Op presented_op = null;
  bit op_presented = 1'b0;
  Op beat_owner [$];
  int beat_number [$];
  bit beat_presented = 1'b0;
  longint op_wait_until = 0;
  longint beat_wait_until = 0;
  int op_gap_percent = 0;
  int beat_gap_percent = 0;
  int beat_lag_percent = 0;
  bit junk_fields = 1'b0;

  bit core_rst_next = 1'b0;
  bit op_valid_next = 1'b0;
  bit [95:0] op_data_next = 96'd0;
  bit idx_valid_next = 1'b0;
  bit [511:0] idx_data_next = 512'd0;

  int core_reset_request = 0;
  int core_reset_left = 0;
  int core_reset_edges = 0;
  longint core_live_edges = 0;
  bit op_ready_seen = 1'b0;
  realtime core_assert_time = 0.0;
  realtime core_release_time = 0.0;
  longint core_release_cycle = 0;
  longint last_progress_cycle = 0;

  bit [1023:0] outputs_at_fall = '0;
  bit outputs_sampled = 1'b0;
  bit [9:0] ring_outputs_at_fall = '0;

  longint wb_elements = 0;
  longint wb_last_cycle = 0;
  longint wb_event_cycle [$];
  longint wb_event_total [$];
  longint req_event_cycle [4][$];
  bit [31:0] count_history [1024][4];

  // Ring-side state
  RingPacket ring_queue [$];
  RingPacket ring_current = null;
  bit ring_busy = 1'b0;
  int ring_byte = 0;
  int ring_low_run = 0;
  bit ring_need_low = 1'b0;
  RingPacket drive_packet = null;
  bit drive_has_packet = 1'b0;
  int drive_byte = 0;
  longint ring_edge = 0;
  bit hist_valid [4] = '{default: 1'b0};
  bit [7:0] hist_data [4] = '{default: 8'd0};
  RingPacket hist_packet [4];
  bit hist_has_packet [4] = '{default: 1'b0};
  int hist_byte [4] = '{default: 0};
  bit hist_taken [4] = '{default: 1'b0};
  bit hist_in_reset [4] = '{default: 1'b0};
  bit hist_early [4] = '{default: 1'b0};
  bit hist_unjudged [4] = '{default: 1'b0};
  bit prev_in_valid = 1'b0;
  bit [31:0] read_collect = 32'd0;

  int ring_reset_left = 0;
  int ring_reset_edges = 0;
  longint ring_assert_edge = 0;
  longint ring_release_edge = 0;
  int ring_release_serial = 0;
  realtime ring_release_time = 0.0;
  bit ring_live = 1'b0;
  bit ring_checks_on = 1'b0;
  bit [31:0] cfg_shadow = CFG_RESET;
  longint cfg_write_edge = -1000000;
  longint snap_write_edge = -1000000;
  longint last_write_edge = 0;
  bit cfg_in_reset = 1'b0;
  bit snap_in_reset = 1'b0;
  longint snap_cycle = 0;
  bit [31:0] last_refused = 32'd0;
  bit [31:0] last_evict = 32'd0;
  int refused_rule = 0;
  bit evict_grow = 1'b0;
  bit [31:0] refused_expect = 32'd0;
  bit background_stop = 1'b0;
  bit background_running = 1'b0;

  // Figures and run state, each rate in thousandths of an element a cycle
  longint unit_stride_epc = 0;
  longint merged_stride_epc = 0;
  longint scattered_epc = 0;
  string figure_names [$];
  longint figure_values [$];
  string figure_prefix = "";
  bit finished = 1'b0;
  int error_edges = 0;

  // Progress and the end of a run
  function automatic void progress(string text);
    $display("[%0t] %s: %s", $realtime, test_name, text);
  endfunction

  // Rates are rounded down at the third decimal from exact counts, so that rounding never lifts a rate to its goal
  function automatic longint rate_milli(longint elements, longint cycles);
    return (1000 * elements) / cycles;
  endfunction

  function automatic string rate_text(longint milli);
    return $sformatf("%0d.%03d", milli / 1000, milli % 1000);
  endfunction

  function automatic void add_figure(string name, longint value);
    figure_names.push_back(name);
    figure_values.push_back(value);
  endfunction

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (test_name == "workload") begin
      $display("FIGURE %sunit_stride_epc %s", figure_prefix, rate_text(unit_stride_epc));
      $display("FIGURE %smerged_stride_epc %s", figure_prefix, rate_text(merged_stride_epc));
      $display("FIGURE %sscattered_epc %s", figure_prefix, rate_text(scattered_epc));
      foreach (figure_names[number]) begin
        $display("FIGURE %s%s %s", figure_prefix, figure_names[number], rate_text(figure_values[number]));
      end
    end
    $display("FIGURE %scycles %0d", figure_prefix, core_cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Clocks
  task automatic run_core_clock();
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  endtask

  task automatic run_ring_clock();
    #(ring_phase);
    forever begin
      #(ring_period / 2.0);
      ring_clk = ~ring_clk;
    end
  endtask

  // Drivers of the operation and index ports
  function automatic void drive_ops(bit allowed);
    if (!op_presented && allowed && op_queue.size() > 0 && core_cycle >= op_wait_until) begin
      presented_op = op_queue.pop_front();
      op_presented = 1'b1;
      op_data_next = presented_op.pack();
    end
    op_valid_next = op_presented;
    if (!op_presented) begin
      op_data_next = {rng.next(), rng.next()};
    end
  endfunction

  function automatic void drive_beats(bit allowed);
    if (!beat_presented && allowed && beat_owner.size() > 0 && core_cycle >= beat_wait_until) begin
      Op owner;
      owner = beat_owner[0];
      if (!owner.beats_lag || (owner.accepted && core_cycle >= owner.accept_cycle + owner.lag_cycles)) begin
        beat_presented = 1'b1;
        idx_data_next = owner.index_beat(beat_number[0], rng);
      end
    end
    idx_valid_next = beat_presented;
    if (!beat_presented) begin
      idx_data_next = {8{rng.next()}};
    end
  endfunction

  // Core state at the start of a core reset
  function automatic void clear_core();
    model.clear();
    op_queue.delete();
    op_presented = 1'b0;
    beat_owner.delete();
    beat_number.delete();
    beat_presented = 1'b0;
    for (int channel = 0; channel < 4; channel++) begin
      fabric[channel].clear();
      fabric[channel].single_word = 1'b0;
    end
    last_refused = 32'd0;
    last_evict = 32'd0;
  endfunction

  // Outputs that must be low in the core reset
  function automatic void check_core_quiet();
    if (op_ready !== 1'b0) begin
      report_error("op_ready is not low in the core reset");
    end
    if (idx_ready !== 1'b0) begin
      report_error("idx_ready is not low in the core reset");
    end
    if (wb_valid !== 1'b0) begin
      report_error("wb_valid is not low in the core reset");
    end
    for (int channel = 0; channel < 4; channel++) begin
      if (req_valid[channel] !== 1'b0) begin
        report_error($sformatf("ch%0d_req_valid is not low in the core reset", channel));
      end
      if (rsp_credit[channel] !== 1'b0) begin
        report_error($sformatf("ch%0d_rsp_credit is not low in the core reset", channel));
      end
    end
  endfunction

  function automatic void check_core_known();
    bit [11:0] controls;
    controls = {op_ready, idx_ready, wb_valid, req_valid[0], req_valid[1], req_valid[2], req_valid[3], rsp_credit[0], rsp_credit[1], rsp_credit[2], rsp_credit[3], 1'b0};
    if ($isunknown(controls)) begin
      report_error("a control output of the core side is unknown");
    end
  endfunction

  // One core_clk edge
  function automatic void core_edge();
    core_cycle++;

    // Core reset
    if (!core_rst_n) begin
      core_reset_edges++;
      core_live_edges = 0;
      if (core_reset_edges == 1) begin
        clear_core();
      end
      if (core_reset_edges > CORE_SETTLE) begin
        check_core_quiet();
        if (op_valid && op_ready === 1'b1) begin
          report_error("an operation was taken in the core reset");
        end
      end
      for (int slot = 0; slot < 4; slot++) begin
        count_history[core_cycle % 1024][slot] = 32'd0;
      end
      if (core_reset_left > 0) begin
        core_reset_left--;
      end
      core_rst_next = core_reset_left == 0;
      drive_ops(core_reset_edges >= CORE_SETTLE);
      drive_beats(core_reset_edges >= CORE_SETTLE);
      for (int channel = 0; channel < 4; channel++) begin
        fabric[channel].req_ready = core_reset_edges >= CORE_SETTLE;
        fabric[channel].rsp_valid = 1'b0;
        fabric[channel].rsp_data = {8{rng.next()}};
      end
      return;
    end

    core_live_edges++;
    core_reset_edges = 0;
    if (core_live_edges == 1) begin
      core_release_cycle = core_cycle;
      op_ready_seen = 1'b0;
      last_progress_cycle = core_cycle;
      for (int channel = 0; channel < 4; channel++) begin
        fabric[channel].start(8);
      end
    end
    check_core_known();
    if (outputs_sampled && core_outputs() !== outputs_at_fall) begin
      report_error("a core-side output changed between the falling and the rising edge of core_clk");
    end

    // op_ready after the reset
    if (!op_ready_seen) begin
      if (op_ready === 1'b1) begin
        op_ready_seen = 1'b1;
      end else if (core_live_edges >= 9) begin
        report_error("op_ready did not rise within 8 core_clk cycles of the core reset");
        op_ready_seen = 1'b1;
      end
    end

    // Writeback
    if (wb_valid === 1'b1) begin
      model.writeback(wb_mask, wb_data, core_cycle);
      wb_elements += $countones(wb_mask);
      wb_last_cycle = core_cycle;
      wb_event_cycle.push_back(core_cycle);
      wb_event_total.push_back(wb_elements);
      last_progress_cycle = core_cycle;
    end

    // Operation and index transfers
    if (op_valid && op_ready === 1'b1) begin
      if (model.pending.size() == 0) begin
        last_progress_cycle = core_cycle;
      end
      model.accept_op(presented_op, core_cycle);
      op_presented = 1'b0;
      if (rng.chance(op_gap_percent)) begin
        op_wait_until = core_cycle + rng.range(1, 8);
      end
    end
    if (idx_valid && idx_ready === 1'b1) begin
      model.accept_beat(idx_data, core_cycle);
      void'(beat_owner.pop_front());
      void'(beat_number.pop_front());
      beat_presented = 1'b0;
      if (rng.chance(beat_gap_percent)) begin
        beat_wait_until = core_cycle + rng.range(1, 6);
      end
    end

    // Memory fabric
    for (int channel = 0; channel < 4; channel++) begin
      if (req_valid[channel] === 1'b1 && req_ready[channel] === 1'b1) begin
        req_event_cycle[channel].push_back(core_cycle);
      end
      fabric[channel].step(core_cycle, req_valid[channel] === 1'b1, req_addr[channel], req_mask[channel], req_id[channel], rsp_credit[channel] === 1'b1);
    end

    // Counter history
    count_history[core_cycle % 1024][0] = model.ops_accepted;
    count_history[core_cycle % 1024][1] = model.elements_written;
    count_history[core_cycle % 1024][2] = model.requests;
    count_history[core_cycle % 1024][3] = model.responses;

    // Progress
    if (model.pending.size() > 0 && core_cycle - last_progress_cycle > PROGRESS_LIMIT) begin
      report_error($sformatf("no writeback for %0d cycles with %0d operations in flight", PROGRESS_LIMIT, model.pending.size()));
      last_progress_cycle = core_cycle;
    end

    // Next inputs
    drive_ops(1'b1);
    drive_beats(1'b1);
    core_rst_next = 1'b1;
    if (core_reset_request > 0) begin
      core_reset_left = core_reset_request;
      core_reset_request = 0;
      core_rst_next = 1'b0;
      op_valid_next = 1'b0;
      idx_valid_next = 1'b0;
      for (int channel = 0; channel < 4; channel++) begin
        fabric[channel].req_ready = 1'b0;
        fabric[channel].rsp_valid = 1'b0;
      end
    end
  endfunction

  always @(posedge core_clk) begin
    core_edge();
  end

  function automatic bit [1023:0] core_outputs();
    bit [1023:0] value;
    value = '0;
    value[0] = op_ready;
    value[1] = idx_ready;
    value[2] = wb_valid;
    value[10:3] = wb_mask;
    value[522:11] = wb_data;
    for (int channel = 0; channel < 4; channel++) begin
      value[530 + 72 * channel +: 72] = {req_valid[channel], req_addr[channel], req_mask[channel], req_id[channel], rsp_credit[channel]};
    end
    return value;
  endfunction

  always @(negedge core_clk) begin
    outputs_at_fall = core_outputs();
    outputs_sampled = core_live_edges > 0;
    if (core_rst_n && !core_rst_next) begin
      core_assert_time = $realtime;
    end
    if (!core_rst_n && core_rst_next) begin
      core_release_time = $realtime;
      cfg_in_reset = 1'b0;
      snap_in_reset = 1'b0;
    end
    core_rst_n = core_rst_next;
    op_valid = op_valid_next;
    op_data = op_data_next;
    idx_valid = idx_valid_next;
    idx_data = idx_data_next;
    for (int channel = 0; channel < 4; channel++) begin
      req_ready[channel] = fabric[channel].req_ready;
      rsp_valid[channel] = fabric[channel].rsp_valid;
      rsp_id[channel] = fabric[channel].rsp_id;
      rsp_data[channel] = fabric[channel].rsp_data;
    end
  end

  // Stop soon after the first error
  always @(posedge core_clk) begin
    if (error_count > 0) begin
      error_edges++;
      if (error_edges >= 32) begin
        finish_run();
      end
    end
  end

  // Probes of the generator, the steering buffers, the windows and the return arbiter, for the stall counts and the trace.
  // Only the project's own build defines GCU_TB_PROBES. Without it the bench uses the ports alone, as it must on a netlist.
`ifdef GCU_TB_PROBES
  localparam bit PROBES = 1'b1;
  wire probe_gen_valid = dut.u_agen.cur_valid;
  wire probe_gen_indexed = dut.u_agen.cur_indexed;
  wire probe_gen_issue = dut.u_agen.issue;
  wire probe_row_free = dut.u_agen.row_free;
  wire probe_row_held = dut.u_agen.row_valid & ~dut.u_agen.row_take;
  wire probe_idx_valid = dut.u_agen.idx_valid;
  wire [7:0] probe_gen_lanes = dut.u_agen.lanes;
  wire [359:0] probe_gen_addr = dut.u_agen.lane_addr;
  wire [3:0] probe_room = dut.u_steer.room;
  wire [19:0] probe_count = {dut.u_steer.gen_channel[3].u_buffer.count, dut.u_steer.gen_channel[2].u_buffer.count,
                             dut.u_steer.gen_channel[1].u_buffer.count, dut.u_steer.gen_channel[0].u_buffer.count};
  wire [7:0] probe_no_credit = {dut.u_steer.gen_channel[3].u_buffer.credit1 == 8'd0, dut.u_steer.gen_channel[3].u_buffer.credit0 == 8'd0,
                                dut.u_steer.gen_channel[2].u_buffer.credit1 == 8'd0, dut.u_steer.gen_channel[2].u_buffer.credit0 == 8'd0,
                                dut.u_steer.gen_channel[1].u_buffer.credit1 == 8'd0, dut.u_steer.gen_channel[1].u_buffer.credit0 == 8'd0,
                                dut.u_steer.gen_channel[0].u_buffer.credit1 == 8'd0, dut.u_steer.gen_channel[0].u_buffer.credit0 == 8'd0};
  wire [23:0] probe_closed0 = 24'(dut.u_chan0.u_window.closed);
  wire [23:0] probe_closed1 = 24'(dut.u_chan1.u_window.closed);
  wire [23:0] probe_closed2 = 24'(dut.u_chan2.u_window.closed);
  wire [23:0] probe_closed3 = 24'(dut.u_chan3.u_window.closed);
  wire [7:0] probe_ret_valid = dut.ret_valid;
  wire [71:0] probe_ret_slot = dut.ret_slot;
  wire [7:0] probe_grant = dut.u_rob.lane_grant;
  wire [1:0] probe_rotation = dut.u_rob.rotation;
  wire [5:0] probe_issue_row = dut.u_agen.alloc_ptr[5:0];
  wire [7:0] probe_arr_valid = dut.arr_valid;
  wire [71:0] probe_arr_slot = dut.arr_slot;
  wire [359:0] probe_arr_addr = dut.arr_addr;
  wire [7:0] probe_bank_wen = dut.bank_wen;
  wire [47:0] probe_bank_waddr = dut.bank_waddr;
  wire probe_free_valid = dut.free_valid;
  wire [5:0] probe_free_row = dut.free_row;
`else
  localparam bit PROBES = 1'b0;
  wire probe_gen_valid = 1'b0;
  wire probe_gen_indexed = 1'b0;
  wire probe_gen_issue = 1'b0;
  wire probe_row_free = 1'b0;
  wire probe_row_held = 1'b0;
  wire probe_idx_valid = 1'b0;
  wire [7:0] probe_gen_lanes = 8'd0;
  wire [359:0] probe_gen_addr = 360'd0;
  wire [3:0] probe_room = 4'd0;
  wire [19:0] probe_count = 20'd0;
  wire [7:0] probe_no_credit = 8'd0;
  wire [23:0] probe_closed0 = 24'd0;
  wire [23:0] probe_closed1 = 24'd0;
  wire [23:0] probe_closed2 = 24'd0;
  wire [23:0] probe_closed3 = 24'd0;
  wire [7:0] probe_ret_valid = 8'd0;
  wire [71:0] probe_ret_slot = 72'd0;
  wire [7:0] probe_grant = 8'd0;
  wire [1:0] probe_rotation = 2'd0;
  wire [5:0] probe_issue_row = 6'd0;
  wire [7:0] probe_arr_valid = 8'd0;
  wire [71:0] probe_arr_slot = 72'd0;
  wire [359:0] probe_arr_addr = 360'd0;
  wire [7:0] probe_bank_wen = 8'd0;
  wire [47:0] probe_bank_waddr = 48'd0;
  wire probe_free_valid = 1'b0;
  wire [5:0] probe_free_row = 6'd0;
`endif

  // Generator stalls of the current run: all, then steering, credit, ROB and index
  longint stall_count [5] = '{default: 0};
  longint run_start_cycle = 0;
  bit trace_armed = 1'b0;
  bit trace_seen = 1'b0;
  bit [33:0] issued_region = '0;
  bit issued_known = 1'b0;
  bit [23:0] closed_before [4] = '{default: 24'd0};

  function automatic void stall_clear();
    stall_count = '{default: 0};
    issued_known = 1'b0;
  endfunction

  function automatic void stall_report(string name, int count);
    if (PROBES) begin
      $display("STALLS %s ops=%0d stalled=%0d steer_full=%0d credit=%0d rob_full=%0d index=%0d", name, count, stall_count[0], stall_count[1], stall_count[2], stall_count[3], stall_count[4]);
    end
  endfunction

  // Stall reasons of one cycle: no free ROB row, the row register held by a steering buffer without room, an index beat missing.
  // A steering stall counts as a credit stall when a channel without room has a lane without arrival credit.
  typedef struct packed {
    bit stalled;
    bit rob_full;
    bit steer_full;
    bit credit;
    bit index_wait;
    bit unexplained;
  } stall_t;

  function automatic stall_t stall_reasons(bit valid, bit issue, bit row_free, bit row_held, bit indexed, bit idx_ready, bit [3:0] room, bit [7:0] no_credit);
    stall_t stall;
    bit starved;
    starved = 1'b0;
    for (int channel = 0; channel < 4; channel++) begin
      if (!room[channel] && no_credit[2 * channel +: 2] != 2'b00) begin
        starved = 1'b1;
      end
    end
    stall.stalled = valid && !issue;
    stall.rob_full = stall.stalled && !row_free;
    stall.steer_full = stall.stalled && row_held && !starved;
    stall.credit = stall.stalled && row_held && starved;
    stall.index_wait = stall.stalled && indexed && !idx_ready;
    stall.unexplained = stall.stalled && !stall.rob_full && !row_held && !stall.index_wait;
    return stall;
  endfunction

  // Feed the stall classifier a stall with no reason, and a steering stall on a channel out of credit
  function automatic void stall_self_test();
    stall_t stall;
    stall = stall_reasons(1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 4'hF, 8'h00);
    if (!stall.unexplained) begin
      report_error("the stall classifier explained a stall in which the row is free, taken and needs no index beat");
    end
    stall = stall_reasons(1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 4'b1011, 8'b0010_0000);
    if (!stall.credit || stall.steer_full || stall.unexplained) begin
      report_error("the stall classifier did not count a steering stall on a channel out of arrival credit as a credit stall");
    end
  endfunction

  // Life of each ROB row of the traced stream, in cycles after its issue
  typedef struct {
    bit live;
    longint issue;
    longint arrived;
    int blocks;
    bit [41:0] block [2];
    int channel [2];
    longint request [2];
    longint response [2];
    longint presented_first;
    longint presented_last;
    int refusals;
    longint written;
  } row_life_t;

  typedef struct {
    int row;
    int block;
  } row_block_t;

  row_life_t row_life [64];
  row_block_t id_rows [4][64][$];

  function automatic string row_cycle(longint cycle, longint issue);
    return cycle < 0 ? "-" : $sformatf("%0d", cycle - issue);
  endfunction

  // Follow each row from its issue through arrival, request, response, return lanes and bank writes to its free
  function automatic void row_edge(longint offset);
    bit [8:0] slot;
    bit [41:0] block;
    int row;

    // Issue
    if (probe_gen_issue === 1'b1) begin
      row = int'(probe_issue_row);
      row_life[row] = '{live: 1'b1, issue: offset, arrived: -1, blocks: 0, block: '{default: '0}, channel: '{default: -1},
                        request: '{default: -1}, response: '{default: -1}, presented_first: -1, presented_last: -1,
                        refusals: 0, written: -1};
    end

    // Arrivals into the windows, with the block of each element
    for (int lane = 0; lane < 8; lane++) begin
      if (probe_arr_valid[lane] === 1'b1) begin
        slot = probe_arr_slot[9 * lane +: 9];
        row = int'(slot[8:3]);
        block = probe_arr_addr[45 * lane + 3 +: 42];
        row_life[row].arrived = offset;
        if (!(row_life[row].blocks > 0 && row_life[row].block[0] == block) &&
            !(row_life[row].blocks > 1 && row_life[row].block[1] == block) && row_life[row].blocks < 2) begin
          row_life[row].block[row_life[row].blocks] = block;
          row_life[row].channel[row_life[row].blocks] = lane / 2;
          row_life[row].blocks++;
        end
      end
    end

    // Request transfers name the rows whose block they fetch
    for (int channel = 0; channel < 4; channel++) begin
      if (req_valid[channel] === 1'b1 && req_ready[channel] === 1'b1) begin
        block = req_addr[channel][47:6];
        for (int number = 0; number < 64; number++) begin
          for (int part = 0; part < row_life[number].blocks; part++) begin
            if (row_life[number].live && row_life[number].block[part] == block && row_life[number].request[part] < 0) begin
              row_life[number].request[part] = offset;
              id_rows[channel][req_id[channel]].push_back('{row: number, block: part});
            end
          end
        end
      end
      if (rsp_valid[channel] === 1'b1) begin
        foreach (id_rows[channel][rsp_id[channel]][entry]) begin
          row_block_t owner;
          owner = id_rows[channel][rsp_id[channel]][entry];
          row_life[owner.row].response[owner.block] = offset;
        end
        id_rows[channel][rsp_id[channel]].delete();
      end
    end

    // Return lanes and bank writes
    for (int lane = 0; lane < 8; lane++) begin
      if (probe_ret_valid[lane] === 1'b1) begin
        slot = probe_ret_slot[9 * lane +: 9];
        row = int'(slot[8:3]);
        if (row_life[row].presented_first < 0) begin
          row_life[row].presented_first = offset;
        end
        row_life[row].presented_last = offset;
        row_life[row].refusals += int'(probe_grant[lane] !== 1'b1);
      end
    end
    for (int bank = 0; bank < 8; bank++) begin
      if (probe_bank_wen[bank] === 1'b1) begin
        row_life[int'(probe_bank_waddr[6 * bank +: 6])].written = offset;
      end
    end

    // Free, and one line for each row issued inside the trace window
    if (probe_free_valid === 1'b1) begin
      row_life_t life;
      row = int'(probe_free_row);
      life = row_life[row];
      row_life[row].live = 1'b0;
      if (life.live && life.issue >= trace_from && life.issue < trace_from + trace_cycles) begin
        $display("ROW %s +%0d row=%0d hold=%0d arrived=%s blocks=%0d channel=%0d,%0d request=%s,%s response=%s,%s presented=%s..%s refused=%0d written=%s freed=%0d",
                 trace_stream, life.issue, row, offset + 1 - life.issue, row_cycle(life.arrived, life.issue), life.blocks,
                 life.channel[0], life.channel[1], row_cycle(life.request[0], life.issue), row_cycle(life.request[1], life.issue),
                 row_cycle(life.response[0], life.issue), row_cycle(life.response[1], life.issue),
                 row_cycle(life.presented_first, life.issue), row_cycle(life.presented_last, life.issue), life.refusals,
                 row_cycle(life.written, life.issue), offset - life.issue);
      end
    end
  endfunction

  // One cycle of the probes: classify a generator stall, find 16 KB crossings and window closes, and print the trace
  function automatic void probe_edge();
    stall_t stall;
    bit crossing;
    string state;
    string line;
    int closes [4];
    bit [23:0] closed_now [4];
    string reasons [4] = '{"+rob_full", "+steer_full", "+credit", "+index"};
    bit flags [4];
    int presented [4];
    int granted [4];
    longint offset;

    // Count the generator's stalls by reason
    stall = stall_reasons(probe_gen_valid === 1'b1, probe_gen_issue === 1'b1, probe_row_free === 1'b1, probe_row_held === 1'b1,
                          probe_gen_indexed === 1'b1, probe_idx_valid === 1'b1, probe_room, probe_no_credit);
    if (stall.stalled) begin
      stall_count[0]++;
      stall_count[1] += longint'(stall.steer_full);
      stall_count[2] += longint'(stall.credit);
      stall_count[3] += longint'(stall.rob_full);
      stall_count[4] += longint'(stall.index_wait);
      if (stall.unexplained) begin
        report_error("the generator stalls for no reason that the probes show");
      end
    end

    // A row that takes its first element from another 16 KB region than the row before
    crossing = 1'b0;
    if (probe_gen_issue === 1'b1) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (probe_gen_lanes[lane]) begin
          bit [44:0] word;
          word = probe_gen_addr[45 * lane +: 45];
          if (issued_known && word[44:11] != issued_region) begin
            crossing = 1'b1;
          end
          issued_region = word[44:11];
          issued_known = 1'b1;
        end
      end
    end

    // Window closes are the entries whose closed bit rises
    closed_now = '{probe_closed0, probe_closed1, probe_closed2, probe_closed3};
    for (int channel = 0; channel < 4; channel++) begin
      closes[channel] = $countones(closed_now[channel] & ~closed_before[channel]);
      closed_before[channel] = closed_now[channel];
    end

    if (!trace_armed) begin
      return;
    end
    offset = core_cycle - run_start_cycle;
    row_edge(offset);
    if (crossing) begin
      $display("CROSSING %s +%0d", trace_stream, offset);
    end
    if (offset < trace_from || offset >= trace_from + trace_cycles) begin
      return;
    end

    // Presentations and grants per bank pair, and each return lane as its pair with g for granted or r for refused
    presented = '{default: 0};
    granted = '{default: 0};
    line = "";
    for (int lane = 0; lane < 8; lane++) begin
      bit [2:0] bank;
      bank = probe_ret_slot[9 * lane +: 3];
      if (lane > 0) begin
        line = {line, ","};
      end
      if (probe_ret_valid[lane] === 1'b1) begin
        presented[bank[2:1]]++;
        granted[bank[2:1]] += int'(probe_grant[lane] === 1'b1);
        line = {line, $sformatf("%0d", bank[2:1]), probe_grant[lane] === 1'b1 ? "g" : "r"};
      end else begin
        line = {line, "-"};
      end
    end
    flags = '{stall.rob_full, stall.steer_full, stall.credit, stall.index_wait};
    if (probe_gen_valid !== 1'b1) begin
      state = "idle";
    end else if (!stall.stalled) begin
      state = "issue";
    end else begin
      state = "stall";
      foreach (reasons[number]) begin
        if (flags[number]) begin
          state = {state, reasons[number]};
        end
      end
    end
    $display("TRACE %s +%0d gen=%s cross=%0d steer=%0d,%0d,%0d,%0d req=%0d,%0d,%0d,%0d close=%0d,%0d,%0d,%0d pres=%0d,%0d,%0d,%0d grant=%0d,%0d,%0d,%0d refuse=%0d,%0d,%0d,%0d rot=%0d ret=%s",
             trace_stream, offset, state, crossing, probe_count[4:0], probe_count[9:5], probe_count[14:10], probe_count[19:15],
             req_valid[0] === 1'b1 && req_ready[0] === 1'b1, req_valid[1] === 1'b1 && req_ready[1] === 1'b1,
             req_valid[2] === 1'b1 && req_ready[2] === 1'b1, req_valid[3] === 1'b1 && req_ready[3] === 1'b1,
             closes[0], closes[1], closes[2], closes[3], presented[0], presented[1], presented[2], presented[3],
             granted[0], granted[1], granted[2], granted[3], presented[0] - granted[0], presented[1] - granted[1],
             presented[2] - granted[2], presented[3] - granted[3], probe_rotation, line);
  endfunction

  always @(posedge core_clk) begin
    if (PROBES && core_rst_n === 1'b1) begin
      probe_edge();
    end
  end

  // Expected STATUS bits, from what the bench knows
  function automatic void status_expect(output bit [31:0] value, output bit [31:0] mask);
    real core_low_for;
    real core_high_for;
    real ring_high_for;
    real reset_remaining;
    bit settled;
    value = 32'd0;
    mask = 32'd0;
    core_low_for = ($realtime - core_assert_time) / ring_period;
    core_high_for = ($realtime - core_release_time) / ring_period;
    ring_high_for = ($realtime - ring_release_time) / ring_period;
    reset_remaining = core_reset_left * core_period / ring_period;
    settled = core_rst_n && core_high_for >= 16.0 && ring_high_for >= 24.0;
    if (core_rst_n && core_high_for >= 8.0) begin
      mask[2] = 1'b1;
    end
    if (!core_rst_n && core_low_for >= 6.0 && reset_remaining >= 8.0) begin
      mask[2] = 1'b1;
      value[2] = 1'b1;
    end

    // A write is applied, and a snapshot taken, within 8 ring_clk cycles of the last byte
    if (settled && ring_edge - cfg_write_edge >= 8) begin
      mask[0] = 1'b1;
    end
    if (!core_rst_n && cfg_in_reset && reset_remaining >= 8.0) begin
      mask[0] = 1'b1;
      value[0] = 1'b1;
    end
    if (settled && ring_edge - snap_write_edge >= 8) begin
      mask[1] = 1'b1;
    end
    if (!core_rst_n && snap_in_reset && reset_remaining >= 8.0) begin
      mask[1] = 1'b1;
      value[1] = 1'b1;
    end
  endfunction

  // Read expectation of a packet, fixed when its header arrives
  function automatic void set_read_expectation(RingPacket packet);
    bit [7:0] register;
    if (packet.task_expect) begin
      return;
    end
    register = packet.bytes[1];
    packet.expect_mask = 32'hFFFF_FFFF;
    case (register)
      REG_ID: packet.expect_value = ID_VALUE;
      REG_CFG: packet.expect_value = cfg_shadow;
      REG_STATUS: status_expect(packet.expect_value, packet.expect_mask);
      REG_OPS, REG_ELEMS, REG_REQS, REG_RSPS, REG_REFUSED, REG_EVICT: packet.expect_mask = 32'd0;
      default: packet.expect_value = 32'd0;
    endcase
  endfunction

  // Effect of a served write, when its last byte arrives
  function automatic void apply_write(RingPacket packet);
    if (packet.bytes[1] == REG_CFG) begin
      cfg_shadow = packet.data_word() & CFG_BITS;
      cfg_write_edge = ring_edge;
      if (!core_rst_n && ($realtime - core_assert_time) / ring_period >= 6.0) begin
        cfg_in_reset = 1'b1;
      end
    end
    if (packet.bytes[1] == REG_SNAP) begin
      snap_write_edge = ring_edge;
      snap_cycle = core_cycle;
      if (!core_rst_n && ($realtime - core_assert_time) / ring_period >= 6.0) begin
        snap_in_reset = 1'b1;
      end
    end
  endfunction

  // Ring input, applied at the falling edge
  always @(negedge ring_clk) begin
    ring_outputs_at_fall = {ring_out_valid, ring_out_data, 1'b1};
    if (ring_reset_left > 0) begin
      ring_rst_n = 1'b0;
      ring_reset_left--;
    end else if (!ring_rst_n) begin
      ring_rst_n = 1'b1;
      ring_release_edge = ring_edge + 1;
      ring_release_serial++;
      ring_release_time = $realtime;
    end

    if (!ring_busy && ring_queue.size() > 0) begin
      RingPacket candidate;
      bit may_start;
      candidate = ring_queue[0];
      may_start = !ring_need_low && ring_low_run >= candidate.gap;

      // Start no packet before the ring reset ends: one sent in the reset must end before ring_rst_n rises
      if (!ring_rst_n && candidate.length > ring_reset_left + 1) begin
        may_start = 1'b0;
      end
      if (ring_rst_n && ring_edge + 1 < ring_release_edge + RING_TAKE) begin
        may_start = 1'b0;
      end
      if (candidate.after_release >= 0) begin
        may_start = may_start && ring_rst_n && ring_release_serial >= candidate.release_serial && ring_edge + 1 >= ring_release_edge + candidate.after_release;
      end
      if (may_start) begin
        ring_current = ring_queue.pop_front();
        ring_busy = 1'b1;
        ring_byte = 0;
      end
    end

    if (ring_busy) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_current.bytes[ring_byte];
      drive_packet = ring_current;
      drive_has_packet = 1'b1;
      drive_byte = ring_byte;
      ring_byte++;
      ring_low_run = 0;
      if (ring_byte == ring_current.length) begin
        ring_need_low = ring_current.length < 6;
        ring_busy = 1'b0;
      end
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 8'(rng.next());
      drive_has_packet = 1'b0;
      drive_byte = 0;
      ring_low_run++;
      ring_need_low = 1'b0;
    end
  end

  // Ring output check
  function automatic void ring_edge_check();
    int slot;
    int old_slot;
    bit out_valid;
    bit [7:0] out_data;
    bit expect_valid;
    bit [7:0] expect_data;
    RingPacket packet;
    bit has_packet;
    int position;

    ring_edge++;
    slot = int'(ring_edge % 4);
    if (ring_outputs_at_fall[0] && ring_rst_n && ring_checks_on && {ring_out_valid, ring_out_data, 1'b1} !== ring_outputs_at_fall) begin
      report_error("a ring output changed between the falling and the rising edge of ring_clk");
    end
    out_valid = ring_out_valid === 1'b1;
    out_data = ring_out_data;

    // Ring reset
    if (!ring_rst_n) begin
      ring_reset_edges++;
      if (ring_reset_edges == 1) begin
        ring_assert_edge = ring_edge;
        ring_live = 1'b0;
        cfg_shadow = CFG_RESET;
        ring_release_edge = 64'h7FFF_FFFF_FFFF_FFFF;
      end
      if (ring_reset_edges >= RING_SETTLE) begin
        if (ring_out_valid !== 1'b0) begin
          report_error("ring_out_valid is not low in the ring reset");
        end
      end
    end else begin
      ring_reset_edges = 0;
      ring_checks_on = 1'b1;
      if (ring_out_valid === 1'bx) begin
        report_error("ring_out_valid is unknown");
      end
    end

    // Record the input of this edge
    if (ring_rst_n && !ring_live && ring_in_valid && !prev_in_valid && ring_edge >= ring_release_edge + RING_TAKE) begin
      ring_live = 1'b1;
    end
    hist_valid[slot] = ring_in_valid;
    hist_data[slot] = ring_in_data;
    hist_packet[slot] = drive_packet;
    hist_has_packet[slot] = ring_in_valid && drive_has_packet;
    hist_byte[slot] = drive_byte;
    hist_in_reset[slot] = !ring_rst_n;
    hist_early[slot] = !ring_rst_n && ring_reset_edges < RING_SETTLE;
    hist_unjudged[slot] = ring_in_valid && ring_rst_n && ring_edge < ring_release_edge + RING_TAKE;
    hist_taken[slot] = 1'b0;
    if (ring_in_valid && drive_has_packet) begin
      if (drive_byte == 0) begin
        drive_packet.taken = ring_rst_n && ring_live;
        drive_packet.first_edge = ring_edge;
        if ((drive_packet.kind == SERVE_READ || (drive_packet.kind == CUT_OWN && !drive_packet.is_write())) && drive_packet.taken) begin
          set_read_expectation(drive_packet);
        end
      end
      if (!ring_rst_n) begin
        drive_packet.taken = 1'b0;
      end
      hist_taken[slot] = drive_packet.taken;
      if (!hist_taken[slot]) begin
        drive_packet.aborted = 1'b1;
      end
      if (drive_byte == drive_packet.length - 1) begin
        drive_packet.last_edge = ring_edge;
        if (hist_taken[slot] && !drive_packet.aborted && drive_packet.kind == SERVE_WRITE) begin
          apply_write(drive_packet);
        end
      end
    end
    prev_in_valid = ring_in_valid;

    // Compare the output with the input of two edges before
    if (ring_edge < 3) begin
      return;
    end
    old_slot = int'((ring_edge - 2) % 4);
    packet = hist_packet[old_slot];
    has_packet = hist_has_packet[old_slot];
    position = hist_byte[old_slot];
    // Bytes that arrive before the ring reset takes effect may still be served
    if (!ring_checks_on || !ring_rst_n || hist_early[old_slot]) begin
      if (has_packet && position == packet.length - 1) begin
        packet.done = 1'b1;
      end
      return;
    end

    expect_valid = hist_valid[old_slot];
    expect_data = hist_data[old_slot];
    if (!expect_valid) begin
      if (out_valid) begin
        report_error($sformatf("ring byte %02h left two cycles after a cycle without one", out_data));
      end
      return;
    end

    // Bytes of a packet that started before the ring reset ended may be dropped, passed on or served
    if (hist_unjudged[old_slot]) begin
      if (has_packet && position == packet.length - 1) begin
        packet.done = 1'b1;
      end
      return;
    end

    // Bytes not taken by the node: dropped or passed on unchanged
    if (!hist_taken[old_slot]) begin
      if (out_valid && out_data != expect_data) begin
        report_error($sformatf("ring byte %02h, not taken by the node, left as %02h", expect_data, out_data));
      end
      if (has_packet && position == packet.length - 1) begin
        packet.done = 1'b1;
      end
      return;
    end

    if (!out_valid) begin
      report_error($sformatf("ring byte %0d of a packet (%02h) did not leave two cycles after it arrived", position, expect_data));
      if (has_packet) begin
        packet.aborted = 1'b1;
        if (position == packet.length - 1) begin
          packet.done = 1'b1;
        end
      end
      return;
    end

    case (packet.kind)
      PASS_ON: begin
        if (out_data != expect_data) begin
          report_error($sformatf("ring byte %0d of a packet for another node or done: %02h left as %02h", position, expect_data, out_data));
        end
      end
      SERVE_WRITE: begin
        if (position == 0) begin
          expect_data = expect_data | 8'h40;
        end
        if (out_data != expect_data) begin
          report_error($sformatf("ring byte %0d of a served write: expected %02h, got %02h", position, expect_data, out_data));
        end
      end
      SERVE_READ: begin
        if (position == 0) begin
          expect_data = expect_data | 8'h40;
        end
        if (position < 2) begin
          if (out_data != expect_data) begin
            report_error($sformatf("ring byte %0d of a served read: expected %02h, got %02h", position, expect_data, out_data));
          end
        end else begin
          read_collect[8 * (position - 2) +: 8] = out_data;
        end
        if (position == 5) begin
          packet.value = read_collect;
          if (packet.use_range) begin
            if (read_collect < packet.range_low || read_collect > packet.range_high) begin
              report_error($sformatf("ring read of register %02h: %0d, expected %0d to %0d", packet.bytes[1], read_collect, packet.range_low, packet.range_high));
            end
          end else if ((read_collect & packet.expect_mask) != (packet.expect_value & packet.expect_mask)) begin
            report_error($sformatf("ring read of register %02h: %08h, expected %08h under mask %08h", packet.bytes[1], read_collect, packet.expect_value, packet.expect_mask));
          end
        end
      end
      CUT_OWN: begin
        if (position == 0) begin
          if (out_data != expect_data && out_data != (expect_data | 8'h40)) begin
            report_error($sformatf("ring header of a cut-short packet: %02h left as %02h", expect_data, out_data));
          end
        end else if (position == 1 || packet.is_write()) begin
          if (out_data != expect_data) begin
            report_error($sformatf("ring byte %0d of a cut-short packet: %02h left as %02h", position, expect_data, out_data));
          end
        end else if (packet.expect_mask == 32'hFFFF_FFFF && out_data != expect_data && out_data != packet.expect_value[8 * (position - 2) +: 8]) begin
          report_error($sformatf("ring byte %0d of a cut-short read: %02h left as %02h", position, expect_data, out_data));
        end
      end
      default: begin
      end
    endcase
    if (position == packet.length - 1) begin
      packet.done = 1'b1;
    end
  endfunction

  always @(posedge ring_clk) begin
    ring_edge_check();
  end

  // Waiting
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Operations
  task automatic push_op(Op op);
    if (op.indexed && rng.chance(beat_lag_percent)) begin
      op.beats_lag = 1'b1;
      op.lag_cycles = rng.range(0, 12);
    end
    op_queue.push_back(op);
    if (op.indexed) begin
      for (int beat = 0; beat < op.beats(); beat++) begin
        beat_owner.push_back(op);
        beat_number.push_back(beat);
      end
    end
  endtask

  function automatic bit core_idle();
    if (op_queue.size() > 0 || op_presented || beat_owner.size() > 0 || beat_presented || !model.idle()) begin
      return 1'b0;
    end
    for (int channel = 0; channel < 4; channel++) begin
      if (fabric[channel].outstanding != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic drain();
    longint start;
    start = core_cycle;
    while (!core_idle()) begin
      @(posedge core_clk);
      if (core_cycle - start > 60000) begin
        report_error($sformatf("traffic did not drain: %0d operations in flight", model.pending.size()));
        finish_run();
      end
    end
    core_cycles(48);
    if (!core_idle()) begin
      report_error("traffic started again while draining");
    end
    for (int channel = 0; channel < 4; channel++) begin
      if (fabric[channel].credits != 8) begin
        report_error($sformatf("channel %0d holds %0d response credits after draining, expected 8", channel, fabric[channel].credits));
      end
    end
  endtask

  function automatic void set_fabric(int ready_percent, int latency_min, int latency_max, bit oldest_first);
    for (int channel = 0; channel < 4; channel++) begin
      fabric[channel].ready_percent = ready_percent;
      fabric[channel].latency_min = latency_min;
      fabric[channel].latency_max = latency_max;
      fabric[channel].oldest_first = oldest_first;
    end
  endfunction

  function automatic void set_drivers(int op_gaps, int beat_gaps, int beat_lag);
    op_gap_percent = op_gaps;
    beat_gap_percent = beat_gaps;
    beat_lag_percent = beat_lag;
  endfunction

  // Operation builders
  function automatic Op strided_op(bit [47:0] base, longint stride, int vl);
    Op op;
    bit [31:0] stride_field;
    stride_field = stride[31:0];
    op = new();
    op.setup(1'b0, base, stride_field, vl, 0);
    if (junk_fields) begin
      op.base[2:0] = 3'(rng.next());
      op.stride[2:0] = 3'(rng.next());
      op.scale = int'(rng.below(4));
      op.reserved = 5'(rng.next());
    end
    return op;
  endfunction

  function automatic Op indexed_op(bit [47:0] base, int scale, int vl);
    Op op;
    op = new();
    op.setup(1'b1, base, 32'(rng.next()), vl, scale);
    if (junk_fields) begin
      op.base[2:0] = 3'(rng.next());
      op.reserved = 5'(rng.next());
    end
    return op;
  endfunction

  // Index that puts an element at an address, for scale 3
  function automatic bit [63:0] index_to(bit [47:0] base, bit [47:0] target);
    bit [47:0] offset;
    offset = target - {base[47:3], 3'b000};
    return {19'd0, offset[47:3]};
  endfunction

  // Address in a block of a chosen channel, in region number 'region' past a base
  function automatic bit [47:0] block_on_channel(bit [47:0] origin, int region, int channel, int word);
    bit [47:0] region_address;
    bit [1:0] sub;
    region_address = {origin[47:8], 8'd0} + 48'(region) * 48'd256 * 48'd67;
    sub = 2'(channel) ^ channel_of({region_address[47:8], 8'd0});
    return {region_address[47:8], sub, 3'(word), 3'b000};
  endfunction

  // Indexed operation with every element in its own block, two per channel in each beat
  function automatic Op scattered_op(bit [47:0] base, int first_region, int vl);
    Op op;
    int order [4];
    op = indexed_op(base, 3, vl);
    for (int element = 0; element < vl; element++) begin
      if (element % 4 == 0) begin
        for (int position = 0; position < 4; position++) begin
          order[position] = position;
        end
        for (int position = 3; position > 0; position--) begin
          int other;
          int keep;
          other = int'(rng.below(position + 1));
          keep = order[position];
          order[position] = order[other];
          order[other] = keep;
        end
      end
      op.index[element] = index_to(op.base, block_on_channel(base, first_region + element, order[element % 4], int'(rng.below(8))));
    end
    return op;
  endfunction

  // Random operations
  bit [47:0] base_pool [8];

  function automatic bit [47:0] random_base();
    int pick;
    pick = int'(rng.below(10));
    if (pick < 4) begin
      return base_pool[rng.below(8)] + 48'(rng.below(64) * 8);
    end else if (pick == 4) begin
      return 48'hFFFF_FFFF_FFFF - 48'(rng.below(4096));
    end else if (pick == 5) begin
      return 48'(rng.below(4096));
    end
    return 48'(rng.next());
  endfunction

  function automatic int random_length();
    int pick;
    pick = int'(rng.below(10));
    if (pick < 2) begin
      return rng.range(1, 4);
    end else if (pick < 3) begin
      return 256;
    end else if (pick < 5) begin
      return rng.range(5, 24);
    end
    return rng.range(1, 256);
  endfunction

  function automatic Op random_strided();
    longint strides [20] = '{0, 8, 8, 8, 16, 24, 32, 40, 56, 64, 72, 128, 256, 2048, -8, -16, -24, -32, -64, -4096};
    longint stride;
    int pick;
    pick = int'(rng.below(20));
    if (pick < 3) begin
      stride = 8 * longint'(rng.range(-4096, 4096));
    end else if (pick == 3) begin
      stride = longint'(signed'(32'(rng.next()) & 32'hFFFF_FFF8));
    end else begin
      stride = strides[rng.below(20)];
    end
    return strided_op(random_base(), stride, random_length());
  endfunction

  function automatic Op random_indexed();
    Op op;
    int vl;
    int scale;
    int pattern;
    bit [63:0] span;
    vl = random_length();
    scale = int'(rng.below(4));
    op = indexed_op(random_base(), scale, vl);
    pattern = int'(rng.below(6));
    span = 64'(rng.range(8, 512));
    for (int element = 0; element < vl; element++) begin
      case (pattern)
        0: op.index[element] = rng.next() % span;
        1: op.index[element] = rng.next();
        2: op.index[element] = 64'hFFFF_FFFF_FFFF_FFFF - (rng.next() % span);
        3: op.index[element] = (element > 0 && rng.chance(50)) ? op.index[rng.below(element)] : rng.next() % span;
        4: op.index[element] = 64'(element) * 64'(rng.range(1, 40));
        default: op.index[element] = index_to(op.base, block_on_channel(op.base, element, element % 4, int'(rng.below(8)))) >> 0;
      endcase
      if (pattern == 5) begin
        op.scale = 3;
      end
    end
    return op;
  endfunction

  function automatic Op random_op(int indexed_percent);
    if (rng.chance(indexed_percent)) begin
      return random_indexed();
    end
    return random_strided();
  endfunction

  // Ring packets
  function automatic RingPacket ring_packet(bit write, bit done_bit, bit [1:0] reserved, bit [3:0] node, bit [7:0] register, bit [31:0] data, int count, int gap);
    RingPacket packet;
    packet = new();
    packet.setup(write, done_bit, reserved, node, register, data, count, gap);
    return packet;
  endfunction

  function automatic RingPacket make_packet(bit write, bit [7:0] register, bit [31:0] data);
    return ring_packet(write, 1'b0, 2'(rng.next()), 4'd2, register, data, 6, 0);
  endfunction

  task automatic ring_send(RingPacket packet);
    ring_queue.push_back(packet);
  endtask

  task automatic ring_wait(RingPacket packet);
    while (!packet.done) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic ring_write(bit [7:0] register, bit [31:0] data);
    RingPacket packet;
    packet = make_packet(1'b1, register, data);
    packet.gap = int'(rng.below(3));
    ring_send(packet);
    ring_wait(packet);
    if (packet.aborted) begin
      report_error($sformatf("ring write of register %02h was not served", register));
    end
    last_write_edge = packet.last_edge;
  endtask

  // Wait until the write is applied in the core domain, 8 ring_clk cycles after its last byte
  task automatic ring_applied();
    while (ring_edge < last_write_edge + 8) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic ring_read(bit [7:0] register, output bit [31:0] value);
    RingPacket packet;
    packet = make_packet(1'b0, register, 32'(rng.next()));
    packet.gap = int'(rng.below(3));
    ring_send(packet);
    ring_wait(packet);
    if (packet.aborted) begin
      report_error($sformatf("ring read of register %02h was not served", register));
    end
    value = packet.value;
  endtask

  task automatic ring_read_range(bit [7:0] register, bit [31:0] low, bit [31:0] high, output bit [31:0] value);
    RingPacket packet;
    packet = make_packet(1'b0, register, 32'(rng.next()));
    packet.task_expect = 1'b1;
    packet.use_range = 1'b1;
    packet.range_low = low;
    packet.range_high = high;
    ring_send(packet);
    ring_wait(packet);
    if (packet.aborted) begin
      report_error($sformatf("ring read of register %02h was not served", register));
    end
    value = packet.value;
  endtask

  function automatic RingPacket read_packet(bit [7:0] register);
    return make_packet(1'b0, register, 32'(rng.next()));
  endfunction

  function automatic RingPacket range_packet(bit [7:0] register, bit [31:0] low, bit [31:0] high);
    RingPacket packet;
    packet = read_packet(register);
    packet.task_expect = 1'b1;
    packet.use_range = 1'b1;
    packet.range_low = low;
    packet.range_high = high;
    return packet;
  endfunction

  // Packets back to back, each of which must be served
  task automatic ring_batch(RingPacket batch [$]);
    foreach (batch[number]) begin
      ring_send(batch[number]);
    end
    ring_wait(batch[batch.size() - 1]);
    foreach (batch[number]) begin
      if (batch[number].aborted) begin
        report_error($sformatf("ring access to register %02h was not served", batch[number].bytes[1]));
      end
    end
  endtask

  task automatic ring_quiet();
    while (ring_queue.size() > 0 || ring_busy) begin
      @(posedge ring_clk);
    end
    ring_cycles(3);
  endtask

  // Snapshot and counter read-back against the bench's own counts
  task automatic check_counters(string label);
    bit [31:0] low [4];
    bit [31:0] high [4];
    bit [7:0] registers [4] = '{REG_OPS, REG_ELEMS, REG_REQS, REG_RSPS};
    RingPacket batch [$];
    longint past;
    ring_write(REG_SNAP, 32'(rng.next()));
    past = snap_cycle - 16;
    for (int slot = 0; slot < 4; slot++) begin
      if (past <= core_release_cycle + 2) begin
        low[slot] = 32'd0;
      end else begin
        low[slot] = count_history[past % 1024][slot];
      end
    end
    ring_cycles(8);
    high[0] = model.ops_accepted;
    high[1] = model.elements_written;
    high[2] = model.requests;
    high[3] = model.responses;
    batch.push_back(read_packet(REG_STATUS));
    for (int slot = 0; slot < 4; slot++) begin
      batch.push_back(range_packet(registers[slot], low[slot], high[slot]));
    end
    case (refused_rule)
      1: batch.push_back(range_packet(REG_REFUSED, last_refused, last_refused));
      2: batch.push_back(range_packet(REG_REFUSED, last_refused + 32'd1, 32'hFFFF_FFFF));
      3: batch.push_back(range_packet(REG_REFUSED, refused_expect, refused_expect));
      default: batch.push_back(range_packet(REG_REFUSED, last_refused, 32'hFFFF_FFFF));
    endcase
    refused_rule = 0;
    batch.push_back(range_packet(REG_EVICT, evict_grow ? last_evict + 32'd1 : last_evict, 32'hFFFF_FFFF));
    evict_grow = 1'b0;
    ring_batch(batch);
    last_refused = batch[5].value;
    last_evict = batch[6].value;
    progress($sformatf("%s: counters ops %0d, elements %0d, requests %0d, responses %0d, refused %0d, evicted %0d", label, high[0], high[1], high[2], high[3], last_refused, last_evict));
  endtask

  // Every register over the ring
  task automatic read_all_registers(string label);
    RingPacket batch [$];
    batch.push_back(read_packet(REG_ID));
    batch.push_back(read_packet(REG_CFG));
    batch.push_back(read_packet(REG_STATUS));
    batch.push_back(read_packet(REG_SNAP));
    batch.push_back(read_packet(8'h28));
    ring_batch(batch);
    check_counters(label);
  endtask

  // CFG value with merge_off set, and a phase in which every request must carry one element
  task automatic merge_off_phase(int count, int indexed_percent);
    drain();
    ring_write(REG_CFG, 32'h100 | 32'(rng.below(64)));
    ring_applied();
    single_word_phase(count, indexed_percent);
    ring_write(REG_CFG, 32'(rng.below(64)));
    ring_applied();
  endtask

  task automatic single_word_phase(int count, int indexed_percent);
    longint elements_before;
    longint requests_before;
    elements_before = model.elements_registered;
    requests_before = model.requests;
    for (int channel = 0; channel < 4; channel++) begin
      fabric[channel].single_word = 1'b1;
    end
    for (int number = 0; number < count; number++) begin
      push_op(random_op(indexed_percent));
    end
    drain();
    for (int channel = 0; channel < 4; channel++) begin
      fabric[channel].single_word = 1'b0;
    end
    if (model.requests - requests_before != model.elements_registered - elements_before) begin
      report_error($sformatf("merge_off: %0d requests for %0d elements", model.requests - requests_before, model.elements_registered - elements_before));
    end
    progress($sformatf("merge_off: %0d elements, one request each", model.elements_registered - elements_before));
  endtask

  // Resets
  task automatic start_core_reset(int length);
    core_reset_request = length;
    wait_core_reset();
  endtask

  task automatic wait_core_reset();
    while (core_reset_request != 0 || core_reset_edges == 0) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_core_release();
    while (!core_rst_n || core_live_edges < 1) begin
      @(posedge core_clk);
    end
  endtask

  task automatic start_ring_reset(int length);
    ring_reset_left = length;
    while (ring_rst_n || ring_reset_edges == 0) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic wait_ring_release();
    while (!ring_rst_n) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic wait_ring_ready();
    while (!ring_rst_n || ring_edge < ring_release_edge + RING_TAKE) begin
      @(posedge ring_clk);
    end
  endtask

  // Background ring traffic of every kind
  task automatic ring_background();
    background_running = 1'b1;
    while (!background_stop) begin
      RingPacket packet;
      packet = random_packet();
      ring_send(packet);
      ring_wait(packet);
    end
    background_running = 1'b0;
  endtask

  task automatic stop_background();
    background_stop = 1'b1;
    while (background_running) begin
      @(posedge ring_clk);
    end
    background_stop = 1'b0;
  endtask

  // Phases whose requests must be exactly those of the merge window's closing rules
  task automatic exact_begin();
    drain();
    model.exact_on = 1'b1;
    model.exact_reach = cfg_shadow[5:0] == 6'd0 ? 1 : int'(cfg_shadow[5:0]);
  endtask

  task automatic exact_end(string label);
    drain();
    model.exact_finish(label);
  endtask

  // Make the turn lane of a channel the given one by sending it a lone element
  task automatic set_turn(int channel, int lane, bit [47:0] origin);
    if (int'(model.channel_elements[channel] % 2) != lane) begin
      push_op(strided_op(block_on_channel(origin, 999, channel, 0), 8, 1));
      drain();
    end
  endtask

  task automatic wait_outstanding(int channel, int count, string label);
    longint start;
    start = core_cycle;
    while (fabric[channel].outstanding != count) begin
      @(posedge core_clk);
      if (core_cycle - start > 2000) begin
        report_error($sformatf("%s: channel %0d has %0d requests outstanding, expected %0d", label, channel, fabric[channel].outstanding, count));
        finish_run();
      end
    end
  endtask

  // Sustained stream, rate between 10% and 90% of its elements
  task automatic stream_rate(string label, Op ops [$], output real rate);
    longint total;
    longint low_cycle;
    longint low_count;
    longint high_cycle;
    longint high_count;
    total = 0;
    foreach (ops[number]) begin
      total += ops[number].vl;
    end
    exact_begin();
    wb_event_cycle.delete();
    wb_event_total.delete();
    wb_elements = 0;
    foreach (ops[number]) begin
      push_op(ops[number]);
    end
    exact_end(label);
    low_cycle = -1;
    high_cycle = -1;
    low_count = 0;
    high_count = 0;
    foreach (wb_event_total[event_number]) begin
      if (low_cycle < 0 && wb_event_total[event_number] * 10 >= total) begin
        low_cycle = wb_event_cycle[event_number];
        low_count = wb_event_total[event_number];
      end
      if (high_cycle < 0 && wb_event_total[event_number] * 10 >= total * 9) begin
        high_cycle = wb_event_cycle[event_number];
        high_count = wb_event_total[event_number];
      end
    end
    if (low_cycle < 0 || high_cycle <= low_cycle) begin
      rate = 0.0;
    end else begin
      rate = real'(high_count - low_count) / real'(high_cycle - low_cycle);
    end
    progress($sformatf("%s: %0d elements, %0.2f elements per cycle", label, total, rate));
  endtask

  function automatic longint lowest(longint first, longint second);
    return first < second ? first : second;
  endfunction

  // Throughput streams, each measured between a run of STREAM_OPS operations and one of twice as many
  localparam int STREAM_OPS = 16;
  localparam int SCATTERED_DRAWS = 3;
  localparam longint NO_RATE = 64'd1 << 40;
  string idle_streams [$];

  typedef enum int {STREAM_STRIDED, STREAM_SCATTERED_NEW, STREAM_SCATTERED_REPEATED} stream_kind_t;
  typedef enum int {PLACE_ANY, PLACE_CONSECUTIVE, PLACE_INSIDE, PLACE_STRADDLING} stream_place_t;
  typedef Op op_list_t [$];

  class Stream;
    string name;
    stream_kind_t kind;
    stream_place_t place;
    bit [47:0] base;
    longint stride;
    longint step;
    bit goal;

    function new();
    endfunction
  endclass

  function automatic Stream make_stream(string name, stream_kind_t kind, stream_place_t place, bit [47:0] base, longint stride, longint step);
    Stream stream;
    stream = new();
    stream.name = name;
    stream.kind = kind;
    stream.place = place;
    stream.base = base;
    stream.stride = stride;
    stream.step = step;
    stream.goal = 1'b1;
    return stream;
  endfunction

  // The operation at a place along a stream; a gather on repeated blocks copies the indices of the first, or draws them without one
  function automatic Op stream_op(Stream stream, int position, Op first);
    Op copy;
    case (stream.kind)
      STREAM_STRIDED: return strided_op(stream.base + 48'(longint'(position) * stream.step), stream.stride, 256);
      STREAM_SCATTERED_NEW: return scattered_op(stream.base, 256 * position, 256);
      default: begin
        if (first == null) begin
          return scattered_op(stream.base, 0, 256);
        end
        copy = indexed_op(stream.base, 3, 256);
        copy.index = first.index;
        return copy;
      end
    endcase
  endfunction

  function automatic op_list_t stream_ops(Stream stream, int count);
    op_list_t ops;
    for (int number = 0; number < count; number++) begin
      ops.push_back(stream_op(stream, number, number == 0 ? null : ops[0]));
    end
    return ops;
  endfunction

  // The longer run: the first half of the shorter run, STREAM_OPS added operations, then the second half again.
  // Strided bases go on counting, so the last half keeps the channels of the shorter run's without repeating a base.
  // A gather ends on the shorter run's own operations, drawn again from the same state, and its added operations take blocks past them.
  function automatic op_list_t longer_ops(Stream stream, bit [63:0] draw_state);
    op_list_t ends;
    op_list_t ops;
    int half;
    half = STREAM_OPS / 2;
    rng.state = draw_state;
    ends = stream_ops(stream, STREAM_OPS);
    for (int number = 0; number < half; number++) begin
      ops.push_back(ends[number]);
    end
    for (int number = 0; number < STREAM_OPS; number++) begin
      ops.push_back(stream_op(stream, stream.kind == STREAM_STRIDED ? half + number : STREAM_OPS + number, ends[0]));
    end
    for (int number = half; number < STREAM_OPS; number++) begin
      ops.push_back(stream.kind == STREAM_STRIDED ? stream_op(stream, STREAM_OPS + number, null) : ends[number]);
    end
    return ops;
  endfunction

  function automatic bit [47:0] element_address(Op op, int element);
    return op.indexed ? op.indexed_address(op.index[element]) : op.strided_address(element);
  endfunction

  // What is wrong with where a run's elements fall against the 16 KB regions, or an empty string
  function automatic string placement_fault(Stream stream, op_list_t ops, bit longer);
    int crossings;
    int straddling;
    bit [33:0] previous;
    crossings = 0;
    straddling = 0;
    previous = 0;
    foreach (ops[number]) begin
      bit [47:0] address;
      bit [33:0] first;
      bit straddles;
      address = element_address(ops[number], 0);
      first = address[47:14];
      straddles = 1'b0;
      for (int element = 0; element < ops[number].vl; element++) begin
        address = element_address(ops[number], element);
        if ((number > 0 || element > 0) && address[47:14] != previous) begin
          crossings++;
        end
        if (address[47:14] != first) begin
          straddles = 1'b1;
        end
        previous = address[47:14];
      end
      straddling += int'(straddles);
    end
    case (stream.place)
      PLACE_CONSECUTIVE: begin
        if (longer && crossings < 4) begin
          return $sformatf("its run of %0d operations crosses a 16 KB boundary %0d times, fewer than four", ops.size(), crossings);
        end
      end
      PLACE_INSIDE: begin
        if (straddling > 0) begin
          return $sformatf("%0d of its %0d operations cross a 16 KB boundary", straddling, ops.size());
        end
      end
      PLACE_STRADDLING: begin
        if (straddling < ops.size()) begin
          return $sformatf("only %0d of its %0d operations straddle a 16 KB boundary", straddling, ops.size());
        end
      end
      default: begin
      end
    endcase
    return "";
  endfunction

  // Feed the placement check three streams in the wrong place, each of which it must reject
  function automatic void placement_self_test();
    Stream wrong;
    wrong = make_stream("short_consecutive", STREAM_STRIDED, PLACE_CONSECUTIVE, 48'h0000_0100_0040, 8, 2048);
    if (placement_fault(wrong, stream_ops(wrong, 8), 1'b1) == "") begin
      report_error("the placement check passed a consecutive run of 8 operations, which crosses one 16 KB boundary");
    end
    wrong = make_stream("straddling_inside", STREAM_STRIDED, PLACE_STRADDLING, 48'h0000_0200_0040, 8, 0);
    if (placement_fault(wrong, stream_ops(wrong, 2), 1'b1) == "") begin
      report_error("the placement check passed a straddling stream whose operations stay inside one 16 KB region");
    end
    wrong = make_stream("inside_straddling", STREAM_STRIDED, PLACE_INSIDE, 48'h0000_0000_3C40, 8, 0);
    if (placement_fault(wrong, stream_ops(wrong, 2), 1'b1) == "") begin
      report_error("the placement check passed a stream inside one region whose operations straddle a 16 KB boundary");
    end
    progress("the placement check rejects a consecutive run with one crossing, and repeated bases on the wrong side of a boundary");
  endfunction

  // What is wrong with the ends of a longer run against the shorter run, or an empty string
  function automatic string ends_fault(Stream stream, op_list_t shorter, op_list_t longer);
    int half;
    half = STREAM_OPS / 2;
    if (shorter.size() != STREAM_OPS || longer.size() != 2 * STREAM_OPS) begin
      return $sformatf("its runs hold %0d and %0d operations, not %0d and %0d", shorter.size(), longer.size(), STREAM_OPS, 2 * STREAM_OPS);
    end
    for (int number = 0; number < STREAM_OPS; number++) begin
      Op short_op;
      Op long_op;
      bit moved;
      short_op = shorter[number];
      long_op = longer[number < half ? number : number + STREAM_OPS];
      moved = number >= half && stream.step != 0;
      if (long_op.vl != short_op.vl || long_op.indexed != short_op.indexed) begin
        return $sformatf("operation %0d of the shorter run has another length or kind at the end of the longer run", number);
      end
      for (int element = 0; element < short_op.vl; element++) begin
        bit [47:0] short_address;
        bit [47:0] long_address;
        short_address = element_address(short_op, element);
        long_address = element_address(long_op, element);
        if (moved && channel_of(short_address) != channel_of(long_address)) begin
          return $sformatf("element %0d of operation %0d falls on channel %0d in the shorter run and on %0d at the end of the longer run",
                           element, number, channel_of(short_address), channel_of(long_address));
        end
        if (!moved && short_address != long_address) begin
          return $sformatf("element %0d of operation %0d is at 0x%0h in the shorter run and at 0x%0h at the end of the longer run",
                           element, number, short_address, long_address);
        end
      end
    end

    // Consecutive bases never repeat
    if (stream.step != 0) begin
      for (int first = 0; first < longer.size(); first++) begin
        for (int second = first + 1; second < longer.size(); second++) begin
          if (longer[first].base == longer[second].base) begin
            return $sformatf("operations %0d and %0d of the longer run share the base 0x%0h", first, second, longer[first].base);
          end
        end
      end
    end
    return "";
  endfunction

  // Feed the ends check a base moved by one block, a repeated base and another draw of indices, each of which it must reject
  function automatic void ends_self_test();
    Stream wrong;
    op_list_t shorter;
    op_list_t longer;
    bit [63:0] resume_state;
    resume_state = rng.state;

    // End base one block off
    wrong = make_stream("end_off_channel", STREAM_STRIDED, PLACE_CONSECUTIVE, 48'h0000_0100_0040, 8, 2048);
    shorter = stream_ops(wrong, STREAM_OPS);
    longer = longer_ops(wrong, 64'h1);
    longer[2 * STREAM_OPS - 1] = strided_op(longer[2 * STREAM_OPS - 1].base + 48'd64, 8, 256);
    if (ends_fault(wrong, shorter, longer) == "") begin
      report_error("the ends check passed a longer run whose last base is one block off the channels of the shorter run's");
    end

    // End base repeated
    longer = longer_ops(wrong, 64'h1);
    longer[2 * STREAM_OPS - 1] = shorter[STREAM_OPS - 1];
    if (ends_fault(wrong, shorter, longer) == "") begin
      report_error("the ends check passed a longer run that repeats a base of consecutive bases");
    end

    // Gather ends from another draw
    wrong = make_stream("end_other_draw", STREAM_SCATTERED_NEW, PLACE_ANY, 48'h0000_5000_0000, 0, 0);
    rng.state = 64'h1;
    shorter = stream_ops(wrong, STREAM_OPS);
    longer = longer_ops(wrong, 64'h2);
    if (ends_fault(wrong, shorter, longer) == "") begin
      report_error("the ends check passed a gather whose longer run ends on indices of another draw");
    end
    rng.state = resume_state;
    progress("the ends check rejects an end base one block off, a repeated base and gather ends from another draw");
  endfunction

  // Check the rounding once on a run that lost one cycle in 8,192, which must not read as the goal
  function automatic void rate_self_test();
    string text;
    text = rate_text(rate_milli(32768, 8193));
    if (text != "3.999") begin
      report_error($sformatf("32768 elements in 8193 cycles print as %s, not 3.999", text));
    end
    text = rate_text(rate_milli(4096, 1024));
    if (text != "4.000") begin
      report_error($sformatf("4096 elements in 1024 cycles print as %s, not 4.000", text));
    end
    progress($sformatf("32768 elements in 8193 cycles print as %s", rate_text(rate_milli(32768, 8193))));
  endfunction

  // A window model holding one block whose words 0 to 4 end one operation and words 5 to 7 start the next
  function automatic WindowModel shared_block_window();
    WindowModel window;
    window = new();
    for (int word = 0; word < 8; word++) begin
      window.add(42'h123, word, word == 4 || word == 7, 0);
    end
    return window;
  endfunction

  // Two requests against a fresh shared block, with the result the window model must give each; a zero mask is not sent
  function automatic void window_case(bit [15:0] first_mask, bit [15:0] second_mask, int first_expected, int second_expected, string fault);
    WindowModel window;
    bit [15:0] expected;
    int first;
    int second;
    window = shared_block_window();
    first = window.take(42'h123, first_mask, 0, 1, expected);
    second = second_mask == 16'd0 ? second_expected : window.take(42'h123, second_mask, 0, 1, expected);
    if (first != first_expected || second != second_expected) begin
      report_error($sformatf("the window model %s (%0d, %0d)", fault, first, second));
    end
  endfunction

  // Feed the window model requests that split a shared block legally and wrongly
  function automatic void window_self_test();
    window_case(16'h03FF, 16'hFC00, 1, 1, "refused a split at the mark");
    window_case(16'h0FFF, 16'hF000, 1, 1, "refused the element behind the mark in the closing entry");
    window_case(16'h3FFF, 16'h0000, 2, 0, "passed a closing entry that took two elements past its mark");
    window_case(16'h0FFF, 16'hFC00, 1, 2, "passed the element behind the mark in both entries");
    progress("the window model takes the element behind a mark in either entry, and refuses two past the mark or one in both");
  endfunction

  // Cycles without a full writeback, from the first write of an element past 'earlier' to the write of element earlier + added
  function automatic longint writeback_idle(string name, longint earlier, longint added);
    int first;
    int last;
    longint full;
    longint previous;
    first = -1;
    last = -1;
    full = 0;
    previous = 0;
    foreach (wb_event_total[number]) begin
      if (first < 0 && wb_event_total[number] > earlier) begin
        first = number;
      end
      if (first >= 0 && last < 0) begin
        full += longint'(wb_event_total[number] - previous == 8);
      end
      if (last < 0 && wb_event_total[number] >= earlier + added) begin
        last = number;
      end
      previous = wb_event_total[number];
    end
    if (first < 0 || last < 0) begin
      report_error($sformatf("%s: the writebacks of the added operations were not found", name));
      return -1;
    end
    return wb_event_cycle[last] - wb_event_cycle[first] + 1 - full;
  endfunction

  // Block requests of each channel, one a block; every element of a gather has its own block
  function automatic void block_counts(Op op, ref longint counts [4]);
    bit [41:0] last_block [4];
    bit seen [4];
    seen = '{default: 1'b0};
    for (int element = 0; element < op.vl; element++) begin
      bit [47:0] address;
      int channel;
      address = element_address(op, element);
      channel = int'(channel_of(address));
      if (!seen[channel] || address[47:6] != last_block[channel]) begin
        counts[channel]++;
      end
      seen[channel] = 1'b1;
      last_block[channel] = address[47:6];
    end
  endfunction

  // Cycles in which a channel transfers no request, from its first request of an added operation to its last
  function automatic longint request_idle(string name, int channel, longint earlier, longint added, longint total);
    if (req_event_cycle[channel].size() != total || added == 0) begin
      report_error($sformatf("%s: channel %0d made %0d block requests where the bench expects %0d", name, channel, req_event_cycle[channel].size(), total));
      return -1;
    end
    return req_event_cycle[channel][earlier + added - 1] - req_event_cycle[channel][earlier] + 1 - added;
  endfunction

  // One run of a stream from an empty pipeline: the elements written back, the cycles from the first operation taken to the last writeback,
  // and the idle cycles of the resource that sets the rate over 'added' operations from 'first_added'
  task automatic timed_run(Stream stream, op_list_t ops, int first_added, int added, output longint elements, output longint cycles,
                           output longint idle_total, output string idle_text);
    string fault;
    longint expected;
    longint earlier;
    longint added_elements;
    longint channel_before [4];
    longint channel_added [4];
    longint channel_total [4];

    fault = placement_fault(stream, ops, added > 0);
    if (fault != "") begin
      report_error($sformatf("%s: %s", stream.name, fault));
    end
    expected = 0;
    earlier = 0;
    added_elements = 0;
    channel_before = '{default: 0};
    channel_added = '{default: 0};
    channel_total = '{default: 0};
    foreach (ops[number]) begin
      expected += ops[number].vl;
      if (number < first_added) begin
        earlier += ops[number].vl;
        block_counts(ops[number], channel_before);
      end else if (number < first_added + added) begin
        added_elements += ops[number].vl;
        block_counts(ops[number], channel_added);
      end
      block_counts(ops[number], channel_total);
    end
    exact_begin();

    // Start every run in one phase of the bank-pair rotation, which turns every cycle from the core reset
    while ((core_cycle - core_release_cycle) % 4 != 0) begin
      @(posedge core_clk);
    end
    wb_elements = 0;
    wb_event_cycle.delete();
    wb_event_total.delete();
    for (int channel = 0; channel < 4; channel++) begin
      req_event_cycle[channel].delete();
    end
    stall_clear();
    run_start_cycle = core_cycle;
    trace_armed = stream.name == trace_stream && added > 0;
    foreach (ops[number]) begin
      push_op(ops[number]);
    end
    exact_end(stream.name);
    if (trace_armed) begin
      trace_seen = 1'b1;
    end
    trace_armed = 1'b0;
    elements = wb_elements;
    cycles = wb_last_cycle - ops[0].accept_cycle;
    if (elements != expected) begin
      report_error($sformatf("%s: %0d elements written back, expected %0d", stream.name, elements, expected));
    end
    stall_report(stream.name, ops.size());

    // Idle cycles: the writeback for strided streams, each channel's requests for gathers
    idle_total = 0;
    idle_text = "";
    if (added == 0) begin
      return;
    end
    if (stream.kind == STREAM_STRIDED) begin
      idle_total = writeback_idle(stream.name, earlier, added_elements);
      idle_text = $sformatf("%0d idle writeback cycles", idle_total);
    end else begin
      longint idle [4];
      for (int channel = 0; channel < 4; channel++) begin
        idle[channel] = request_idle(stream.name, channel, channel_before[channel], channel_added[channel], channel_total[channel]);
        idle_total += idle[channel];
      end
      idle_text = $sformatf("%0d,%0d,%0d,%0d idle request cycles on channels 0 to 3", idle[0], idle[1], idle[2], idle[3]);
    end
  endtask

  // Sustained rate: the difference in elements over the difference in cycles, between runs that share their ends, so that a fixed
  // latency and the drain cancel
  task automatic sustained_rate(Stream stream, output longint rate);
    op_list_t shorter;
    op_list_t longer;
    string fault;
    string idle_text;
    longint idle_total;
    longint short_elements;
    longint short_cycles;
    longint long_elements;
    longint long_cycles;
    bit [63:0] draw_state;
    bit [63:0] resume_state;

    // Draw both runs from one random state of their own
    draw_state = rng.next();
    resume_state = rng.state;
    rng.state = draw_state;
    shorter = stream_ops(stream, STREAM_OPS);
    longer = longer_ops(stream, draw_state);
    rng.state = resume_state;
    fault = ends_fault(stream, shorter, longer);
    if (fault != "") begin
      report_error($sformatf("%s: %s", stream.name, fault));
    end

    timed_run(stream, shorter, 0, 0, short_elements, short_cycles, idle_total, idle_text);
    timed_run(stream, longer, STREAM_OPS / 2, STREAM_OPS, long_elements, long_cycles, idle_total, idle_text);
    rate = 0;
    if (long_cycles <= short_cycles || long_elements <= short_elements) begin
      report_error($sformatf("%s: %0d elements in %0d cycles and %0d in %0d give no rate", stream.name, short_elements, short_cycles, long_elements, long_cycles));
    end else begin
      rate = rate_milli(long_elements - short_elements, long_cycles - short_cycles);
    end
    progress($sformatf("%s: %0d elements in %0d cycles, %0d in %0d, %s elements per cycle sustained, %s", stream.name, short_elements, short_cycles,
                       long_elements, long_cycles, rate_text(rate), idle_text));
    if (stream.goal && idle_total != 0) begin
      idle_streams.push_back(stream.name);
    end
    add_figure({stream.name, "_epc"}, rate);
  endtask

  // The lowest sustained rate over the streams of a class
  task automatic class_rate(Stream streams [$], output longint figure);
    longint rate;
    figure = NO_RATE;
    foreach (streams[number]) begin
      sustained_rate(streams[number], rate);
      figure = lowest(figure, rate);
    end
  endtask

  function automatic int place_index(stream_place_t place);
    case (place)
      PLACE_CONSECUTIVE: return 0;
      PLACE_INSIDE: return 1;
      PLACE_STRADDLING: return 2;
      default: begin
        report_error($sformatf("a merged-stride stream has no place (%s)", place.name()));
        return 0;
      end
    endcase
  endfunction

  // Tests
  task automatic test_workload();
    Stream streams [$];
    Stream sparse;
    longint rate;
    longint by_place [3];
    string place_names [3] = '{"consecutive", "repeated", "straddling"};
    longint large_strides [5] = '{128, 256, 512, 4096, 16384};
    int offsets [2] = '{8, 40};
    set_fabric(100, fabric_latency, fabric_latency, 1'b1);
    set_drivers(0, 0, 0);
    progress($sformatf("fabric round trip %0d cycles", fabric_latency));
    if (PROBES) begin
      stall_self_test();
    end else begin
      progress("generator stalls are not counted: the bench was built without GCU_TB_PROBES");
    end
    placement_self_test();
    window_self_test();
    ends_self_test();
    rate_self_test();

    // Unit stride: consecutive bases 64 bytes past a 256-byte boundary, a repeated base inside a 16 KB region and one across a boundary
    streams.push_back(make_stream("unit_stride_consecutive", STREAM_STRIDED, PLACE_CONSECUTIVE, 48'h0000_0100_0040, 8, 2048));
    streams.push_back(make_stream("unit_stride_repeated", STREAM_STRIDED, PLACE_INSIDE, 48'h0000_0200_0040, 8, 0));
    streams.push_back(make_stream("unit_stride_straddling", STREAM_STRIDED, PLACE_STRADDLING, 48'h0000_0000_3C40, 8, 0));

    // Unit stride 8 and 40 bytes past a block, consecutive and repeated
    foreach (offsets[number]) begin
      streams.push_back(make_stream($sformatf("unit_stride_offset_%0d_consecutive", offsets[number]), STREAM_STRIDED, PLACE_CONSECUTIVE, 48'h0000_0900_0000 + 48'(number) * 48'h0010_0000 + 48'(offsets[number]), 8, 2048));
      streams.push_back(make_stream($sformatf("unit_stride_offset_%0d_repeated", offsets[number]), STREAM_STRIDED, PLACE_INSIDE, 48'h0000_0A00_0000 + 48'(number) * 48'h0010_0000 + 48'(offsets[number]), 8, 0));
    end
    class_rate(streams, unit_stride_epc);

    // Merged strides 8 bytes past a 256-byte boundary in the same three places, and 16 and 24 at 40 bytes past a block
    merged_stride_epc = NO_RATE;
    by_place = '{default: NO_RATE};
    for (int stride = 16; stride <= 32; stride += 8) begin
      streams.delete();
      streams.push_back(make_stream($sformatf("stride_%0d_consecutive", stride), STREAM_STRIDED, PLACE_CONSECUTIVE, 48'h0000_0300_0008, stride, 256 * stride));
      streams.push_back(make_stream($sformatf("stride_%0d_repeated", stride), STREAM_STRIDED, PLACE_INSIDE, 48'h0000_0400_0008, stride, 0));
      streams.push_back(make_stream($sformatf("stride_%0d_straddling", stride), STREAM_STRIDED, PLACE_STRADDLING, 48'h0000_0000_3C08, stride, 0));
      if (stride != 32) begin
        streams.push_back(make_stream($sformatf("stride_%0d_offset_40_consecutive", stride), STREAM_STRIDED, PLACE_CONSECUTIVE, 48'h0000_0B00_0028, stride, 256 * stride));
        streams.push_back(make_stream($sformatf("stride_%0d_offset_40_repeated", stride), STREAM_STRIDED, PLACE_INSIDE, 48'h0000_0C00_0028, stride, 0));
      end
      foreach (streams[number]) begin
        sustained_rate(streams[number], rate);
        merged_stride_epc = lowest(merged_stride_epc, rate);
        by_place[place_index(streams[number].place)] = lowest(by_place[place_index(streams[number].place)], rate);
      end
    end
    for (int place = 0; place < 3; place++) begin
      add_figure({"merged_stride_", place_names[place], "_epc"}, by_place[place]);
    end

    // Scattered gathers, every element in its own block, on new and repeated blocks in independent draws of indices
    streams.delete();
    for (int draw = 1; draw <= SCATTERED_DRAWS; draw++) begin
      streams.push_back(make_stream($sformatf("scattered_new_draw%0d", draw), STREAM_SCATTERED_NEW, PLACE_ANY, 48'h0000_5000_0000, 0, 0));
      streams.push_back(make_stream($sformatf("scattered_repeated_draw%0d", draw), STREAM_SCATTERED_REPEATED, PLACE_ANY, 48'h0000_6000_0000, 0, 0));
    end
    class_rate(streams, scattered_epc);

    // Large strides from a repeated base, which no target covers: only their results are checked
    foreach (large_strides[number]) begin
      sparse = make_stream($sformatf("large_stride_%0d", large_strides[number]), STREAM_STRIDED, PLACE_ANY, 48'h0000_0800_0000, large_strides[number], 0);
      sparse.goal = 1'b0;
      sustained_rate(sparse, rate);
    end

    // Counters after the workload
    drain();
    check_counters("workload");
    if (trace_stream != "" && !trace_seen) begin
      report_error($sformatf("+trace=%s names no stream of the workload", trace_stream));
    end

    // An idle cycle at the goal rate is never made up; the run fails only here, so that every stream's figure is printed
    foreach (idle_streams[number]) begin
      report_error($sformatf("%s: idle cycles over the added operations, where the goal rate leaves none", idle_streams[number]));
    end

    // Rates below half the goal mean a stall, not a tuning miss
    if (unit_stride_epc < 4000 || merged_stride_epc < 4000 || scattered_epc < 2000) begin
      report_error("a sustained rate is below half of its goal");
    end
  endtask

  task automatic test_strided();
    set_fabric(60, 1, 40, 1'b0);
    set_drivers(20, 0, 0);
    junk_fields = 1'b1;

    // Channel imbalance cases of the region issue
    progress("unit stride from 0x40, stride 24 from 0");
    push_op(strided_op(48'h40, 8, 256));
    push_op(strided_op(48'h0, 24, 256));
    push_op(strided_op(48'h7_0000_0040, 8, 256));

    // Stride 0 and single elements
    progress("stride 0, vl 1 and 256");
    push_op(strided_op(48'h1234_5678_9AB8, 0, 256));
    push_op(strided_op(48'h1234_5678_9AC0, 0, 9));
    push_op(strided_op(48'h0000_0000_0000, 0, 1));
    push_op(strided_op(48'hFFFF_FFFF_FFF8, 8, 1));
    for (int number = 0; number < 8; number++) begin
      push_op(strided_op(48'(rng.next()), 8 * longint'(rng.range(-64, 64)), 1));
    end
    drain();

    // One-element operations on one address in consecutive cycles, and a marked pair on either turn lane
    progress("one-element operations on one address, marked pairs against the turn lane");
    set_fabric(100, 24, 24, 1'b1);
    set_drivers(0, 0, 0);
    exact_begin();
    for (int channel = 0; channel < 4; channel++) begin
      for (int lane = 0; lane < 2; lane++) begin
        bit [47:0] address;
        set_turn(channel, lane, 48'h0000_0024_0000);
        address = block_on_channel(48'h0000_0024_0000, 1 + lane, channel, 3);
        push_op(strided_op(address, 8, 1));
        push_op(strided_op(address, 8, 1));
        drain();
        push_op(strided_op(block_on_channel(48'h0000_0024_0000, 3, channel, 6), 8, 2));
        drain();
      end
    end
    exact_end("one-element operations and marked pairs");
    set_fabric(60, 1, 40, 1'b0);
    set_drivers(20, 0, 0);

    // Negative strides
    progress("negative strides");
    push_op(strided_op(48'h0000_0010_0800, -8, 256));
    push_op(strided_op(48'h0000_0010_4000, -16, 200));
    push_op(strided_op(48'h0000_0010_8008, -24, 256));
    push_op(strided_op(48'h0000_0011_0000, -64, 77));
    push_op(strided_op(48'h0000_0012_0000, -4096, 100));
    push_op(strided_op(48'h0000_8000_0000, -64'sd2147483648, 16));
    push_op(strided_op(48'h0000_0000_1000, 64'sd2147483640, 16));
    drain();

    // Wrap of the 48-bit address
    progress("48-bit address wrap");
    push_op(strided_op(48'hFFFF_FFFF_FE18, 8, 256));
    push_op(strided_op(48'h0000_0000_0018, -8, 100));
    push_op(strided_op(48'hFFFF_FF00_0000, 64'sd2147483640, 256));
    push_op(strided_op(48'h0000_0000_0040, -24, 256));
    push_op(strided_op(48'hFFFF_FFFF_FFC0, 64, 33));
    drain();

    // Bases off block and region boundaries
    progress("unaligned bases");
    for (int offset = 1; offset < 32; offset++) begin
      longint strides [4] = '{8, 16, 24, 40};
      push_op(strided_op(48'h0000_0020_0000 + 48'(offset * 8), strides[offset % 4], rng.range(1, 256)));
    end
    drain();

    // Shortest fabric latency, no backpressure
    progress("latency 1, no backpressure");
    set_fabric(100, 1, 1, 1'b1);
    for (int channel = 0; channel < 4; channel++) begin
      fabric[channel].quick_reuse = 0;
    end
    for (int number = 0; number < 20; number++) begin
      push_op(random_strided());
    end
    drain();
    progress($sformatf("latency 1: IDs taken again within 4 cycles of their response %0d, %0d, %0d and %0d times", fabric[0].quick_reuse, fabric[1].quick_reuse, fabric[2].quick_reuse, fabric[3].quick_reuse));

    // Heavy backpressure, long random latency
    progress("backpressure and long latency");
    set_fabric(30, 1, 90, 1'b0);
    for (int number = 0; number < 30; number++) begin
      push_op(random_strided());
    end
    drain();

    // Ready raised only for a request already waiting
    progress("req_ready only after req_valid");
    set_fabric(80, 1, 40, 1'b0);
    for (int channel = 0; channel < 4; channel++) begin
      fabric[channel].ready_after_valid = 1'b1;
    end
    for (int number = 0; number < 12; number++) begin
      push_op(random_strided());
    end
    drain();
    for (int channel = 0; channel < 4; channel++) begin
      fabric[channel].ready_after_valid = 1'b0;
    end

    // Stride 24 with every channel's turn on lane 1 and full queues, where a drifting lane would leave an element behind its mark
    progress("stride 24 with the turn on lane 1 and heavy backpressure");
    for (int channel = 0; channel < 4; channel++) begin
      set_turn(channel, 1, 48'h0000_0026_0000);
    end
    set_fabric(10, 1, 90, 1'b0);
    for (int number = 0; number < 8; number++) begin
      push_op(strided_op(48'h0000_0026_0008 + 48'(number * 6144), 24, number % 2 == 0 ? 256 : 255 - 2 * number));
    end
    drain();

    // Random strided traffic
    progress("random strided operations");
    set_fabric(75, 1, 40, 1'b0);
    for (int number = 0; number < 60; number++) begin
      push_op(random_strided());
    end
    drain();
    check_counters("strided");
  endtask

  // Indexed operation whose elements sit at the given addresses
  function automatic Op gather_at(bit [47:0] origin, bit [47:0] addresses [$]);
    Op op;
    op = indexed_op(origin, 3, addresses.size());
    foreach (addresses[element]) begin
      op.index[element] = index_to(op.base, addresses[element]);
    end
    return op;
  endfunction

  // Elements of one block of a channel after 'lead' lone elements of the same channel
  function automatic Op cluster_on(bit [47:0] origin, int channel, int lead, int count, bit duplicates);
    bit [47:0] addresses [$];
    for (int element = 0; element < lead; element++) begin
      addresses.push_back(block_on_channel(origin, 10 + element, channel, element));
    end
    for (int element = 0; element < count; element++) begin
      addresses.push_back(block_on_channel(origin, 0, channel, duplicates ? int'(rng.below(8)) : element % 8));
    end
    return gather_at(origin, addresses);
  endfunction

  // Gather of elements of one block, after some elements of other blocks of its channel
  function automatic Op clustered_op(bit [47:0] base, int lead, int count, bit duplicates);
    Op op;
    bit [47:0] block;
    int channel;
    block = {base[47:6] + 42'd5, 6'd0};
    channel = channel_of(block);
    op = indexed_op(base, 3, lead + count);
    for (int element = 0; element < lead; element++) begin
      op.index[element] = index_to(op.base, block_on_channel(base, 3 + element, channel, element));
    end
    for (int element = 0; element < count; element++) begin
      int word;
      word = duplicates ? int'(rng.below(8)) : element % 8;
      op.index[lead + element] = index_to(op.base, block + 48'(8 * word));
    end
    return op;
  endfunction

  task automatic test_indexed();
    Op op;
    set_fabric(70, 1, 40, 1'b0);
    set_drivers(10, 0, 0);
    junk_fields = 1'b1;

    // Nine or more elements of one block, two arrivals per cycle
    progress("clustered gathers of one block");
    for (int lead = 0; lead < 4; lead++) begin
      push_op(clustered_op(48'h0000_0030_0000 + 48'(lead * 4096), lead, 9, 1'b0));
      push_op(clustered_op(48'h0000_0031_0000 + 48'(lead * 4096), lead, 16, 1'b0));
      push_op(clustered_op(48'h0000_0032_0000 + 48'(lead * 4096), lead, 17, 1'b1));
      push_op(clustered_op(48'h0000_0033_0000 + 48'(lead * 4096), lead, 9, 1'b1));
    end
    drain();
    set_fabric(100, 24, 24, 1'b1);
    for (int lead = 0; lead < 4; lead++) begin
      push_op(clustered_op(48'h0000_0034_0000 + 48'(lead * 4096), lead, 9, 1'b0));
      push_op(clustered_op(48'h0000_0035_0000 + 48'(lead * 4096), lead, 24, 1'b1));
    end
    drain();

    // Nine elements of one block with the eighth and ninth in one cycle give requests of eight and one
    progress("clustered gathers against the closing rules, on every channel and turn lane");
    set_drivers(0, 0, 0);
    exact_begin();
    for (int channel = 0; channel < 4; channel++) begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int lead = 1; lead < 4; lead += 2) begin
          set_turn(channel, lane, 48'h0000_0036_0000);
          push_op(cluster_on(48'h0000_0036_0000 + 48'((8 * channel + 4 * lane + lead) * 65536), channel, lead, 9, 1'b0));
          drain();
        end
        push_op(cluster_on(48'h0000_0037_0000 + 48'((2 * channel + lane) * 65536), channel, lane, 17, 1'b1));
        drain();
        push_op(cluster_on(48'h0000_0038_0000 + 48'((2 * channel + lane) * 65536), channel, 2, 24, 1'b1));
        drain();
      end
    end
    exact_end("clustered gathers");

    // Joins across operations, a mark in one entry beside open ones, and two one-element operations on one address. Blocks of two
    // elements that arrive together move the joined block up from the lowest entry, and lone elements, which alternate between
    // the lowest and the highest free entry, move it down from the top. No more than WINDOW_DEPTH - WINDOW_SPARE entries are
    // ever open, so nothing is evicted.
    progress("marks and joins in every window position, reach 63");
    ring_write(REG_CFG, 32'd63);
    ring_applied();
    exact_begin();
    for (int channel = 0; channel < 4; channel++) begin
      for (int position = 0; position < WINDOW_DEPTH; position++) begin
        bit [47:0] origin;
        bit [47:0] addresses [$];
        int pairs;
        int lone;
        Op op;
        origin = 48'h0000_0039_0000 + 48'((WINDOW_DEPTH * channel + position) * 65536);

        // Choose the entries ahead of the joined block
        if (position < WINDOW_DEPTH - WINDOW_SPARE) begin
          pairs = position;
          lone = 0;
        end else begin
          pairs = 0;
          lone = 2 * (WINDOW_DEPTH - 1 - position) + 1;
        end
        for (int pair = 0; pair < pairs; pair++) begin
          addresses.push_back(block_on_channel(origin, 20 + pair, channel, 2 * (pair % 4)));
          addresses.push_back(block_on_channel(origin, 20 + pair, channel, 2 * (pair % 4) + 1));
        end
        for (int element = 0; element < lone; element++) begin
          addresses.push_back(block_on_channel(origin, 40 + element, channel, element % 8));
        end
        for (int word = 0; word < 4; word++) begin
          addresses.push_back(block_on_channel(origin, 1, channel, word));
        end
        addresses.push_back(block_on_channel(origin, 2, channel, 0));
        op = gather_at(origin, addresses);
        op.flush_after = 1'b0;
        push_op(op);

        // Send the one-element operations into an empty steering buffer, so that they reach the window in different cycles
        while (op_queue.size() > 0 || op_presented || beat_owner.size() > 0) begin
          @(posedge core_clk);
        end
        core_cycles(20);

        // The marked element comes second in a pair beside a join, so that it allocates the highest free entry
        addresses.delete();
        addresses.push_back(block_on_channel(origin, 1, channel, 4));
        addresses.push_back(block_on_channel(origin, 3, channel, 2));
        op = gather_at(origin, addresses);
        op.flush_after = 1'b0;
        push_op(op);
        op = strided_op(block_on_channel(origin, 3, channel, 2), 8, 1);
        op.flush_after = 1'b0;
        push_op(op);
        addresses.delete();
        for (int word = 5; word < 8; word++) begin
          addresses.push_back(block_on_channel(origin, 1, channel, word));
        end
        push_op(gather_at(origin, addresses));
        drain();
      end
    end
    exact_end("window positions");

    // A pair puts its second element into the highest free entry, a marked element then joins it alone, and a later element of the
    // block must allocate again. Lone elements ahead of it, each arriving beside the next element of one block that holds the
    // lowest entry, move that entry down from the top without an eviction.
    progress("marks joining the entries of second arrivals, reach 63");
    exact_begin();
    for (int channel = 0; channel < 4; channel++) begin
      for (int fill = 0; fill <= WINDOW_DEPTH - WINDOW_SPARE - 3; fill++) begin
        bit [47:0] origin;
        bit [47:0] addresses [$];
        Op op;
        origin = 48'h0000_003B_0000 + 48'((WINDOW_DEPTH * channel + fill) * 65536);
        for (int element = 0; element < fill; element++) begin
          addresses.push_back(block_on_channel(origin, 10 + element / 8, channel, element % 8));
          addresses.push_back(block_on_channel(origin, 20 + element, channel, element % 8));
        end
        addresses.push_back(block_on_channel(origin, 1, channel, 0));
        addresses.push_back(block_on_channel(origin, 2, channel, 0));
        addresses.push_back(block_on_channel(origin, 2, channel, 1));
        op = gather_at(origin, addresses);
        op.flush_after = 1'b0;
        push_op(op);
        while (op_queue.size() > 0 || op_presented || beat_owner.size() > 0) begin
          @(posedge core_clk);
        end
        core_cycles(20);
        push_op(strided_op(block_on_channel(origin, 2, channel, 2), 8, 1));
        drain();
      end
    end
    exact_end("marks in the entries of second arrivals");

    // Lone elements up to and past the eviction point, a block of four elements, new blocks that force evictions while it waits,
    // then its last four. An eviction leaves at least WINDOW_DEPTH - WINDOW_SPARE entries open and only an allocation opens one,
    // so the waiting block can be evicted only after that many new blocks behind it. The phase stops two blocks short of that,
    // to leave a margin for closed entries, which hold their place until their request leaves.
    progress("eviction of the oldest open entry");
    check_counters("before evictions");
    exact_begin();
    for (int channel = 0; channel < 4; channel++) begin
      for (int lead = WINDOW_DEPTH - WINDOW_SPARE; lead < WINDOW_DEPTH; lead++) begin
        for (int late = 2; late <= WINDOW_DEPTH - WINDOW_SPARE - 2; late += 2) begin
          bit [47:0] origin;
          bit [47:0] addresses [$];
          origin = 48'h0000_003A_0000 + 48'((WINDOW_DEPTH * (WINDOW_DEPTH * channel + lead) + late) * 65536);
          for (int element = 0; element < lead; element++) begin
            addresses.push_back(block_on_channel(origin, 40 + element, channel, element % 8));
          end
          for (int word = 0; word < 4; word++) begin
            addresses.push_back(block_on_channel(origin, 4, channel, word));
          end
          for (int element = 0; element < late; element++) begin
            addresses.push_back(block_on_channel(origin, 70 + element, channel, element % 8));
          end
          for (int word = 4; word < 8; word++) begin
            addresses.push_back(block_on_channel(origin, 4, channel, word));
          end
          push_op(gather_at(origin, addresses));
          drain();
        end
      end
    end
    exact_end("eviction");
    evict_grow = 1'b1;
    check_counters("after evictions");
    ring_write(REG_CFG, CFG_RESET);
    ring_applied();

    // Every ID outstanding, one answered while closed entries wait: the next request takes the freed ID
    progress("every request ID outstanding, then one answered");
    for (int channel = 0; channel < 4; channel++) begin
      bit [47:0] addresses [$];
      int freed;
      drain();
      for (int element = 0; element < 80; element++) begin
        addresses.push_back(block_on_channel(48'h0000_003C_0000, 100 + element, channel, int'(rng.below(8))));
      end
      fabric[channel].hold = 1'b1;
      push_op(gather_at(48'h0000_003C_0000, addresses));
      wait_outstanding(channel, 64, "all IDs out");
      core_cycles(32);
      if (fabric[channel].outstanding != 64) begin
        report_error($sformatf("channel %0d: %0d requests outstanding with 64 IDs out", channel, fabric[channel].outstanding));
      end
      fabric[channel].release_count = 1;
      wait_outstanding(channel, 63, "one ID answered");
      freed = fabric[channel].last_sent;
      wait_outstanding(channel, 64, "freed ID taken again");
      if (fabric[channel].last_request != freed) begin
        report_error($sformatf("channel %0d: request ID %0d after ID %0d was answered", channel, fabric[channel].last_request, freed));
      end
      progress($sformatf("channel %0d: ID %0d answered and given to the next request", channel, freed));
      fabric[channel].hold = 1'b0;
      drain();
    end
    set_fabric(70, 1, 40, 1'b0);

    // Duplicates and scales
    progress("duplicate indices and scales");
    op = indexed_op(48'h0000_0040_0000, 3, 256);
    for (int element = 0; element < 256; element++) begin
      op.index[element] = 64'd77;
    end
    push_op(op);
    for (int scale = 0; scale < 4; scale++) begin
      op = indexed_op(48'h0000_0041_0000 + 48'(scale * 8), scale, 64);
      for (int element = 0; element < 64; element++) begin
        op.index[element] = 64'(rng.below(96));
      end
      push_op(op);
    end
    drain();

    // 64-bit indices and the 48-bit wrap
    progress("large indices and wrap");
    op = indexed_op(48'h0000_0000_0100, 3, 40);
    for (int element = 0; element < 40; element++) begin
      op.index[element] = 64'hFFFF_FFFF_FFFF_FFFF - 64'(element * 3);
    end
    push_op(op);
    op = indexed_op(48'hFFFF_FFFF_FF00, 0, 40);
    for (int element = 0; element < 40; element++) begin
      op.index[element] = 64'(element * 24) + {rng.next() & 64'hFFFF_0000_0000_0000};
    end
    push_op(op);
    drain();

    // Back-to-back index beats, beats ahead of their operation
    progress("back-to-back index beats");
    set_drivers(0, 0, 0);
    for (int number = 0; number < 12; number++) begin
      push_op(random_indexed());
    end
    drain();

    // Gaps in idx_valid
    progress("gaps in idx_valid");
    set_drivers(30, 60, 0);
    for (int number = 0; number < 12; number++) begin
      push_op(random_indexed());
    end
    drain();

    // Beats after their operation
    progress("index beats after their operation");
    set_drivers(0, 20, 100);
    for (int number = 0; number < 12; number++) begin
      push_op(random_indexed());
      push_op(random_strided());
    end
    drain();

    // Random indexed traffic
    progress("random indexed operations");
    set_drivers(10, 20, 40);
    set_fabric(60, 1, 60, 1'b0);
    for (int number = 0; number < 40; number++) begin
      push_op(random_op(80));
    end
    drain();
    check_counters("indexed");
  endtask

  // Two-element operations on banks 0 and 1, each in a block of its own, counts[n] of them on channel n in that order. The
  // fabrics of those channels hold their responses and let them go together, and the model gets each response in the cycle
  // in which the fabric sent it.
  task automatic held_pairs(bit [47:0] origin, int counts [4], ReturnModel returns, output int rows);
    int block_row [bit [41:0]];
    drain();
    wb_event_cycle.delete();
    wb_event_total.delete();
    wb_elements = 0;
    rows = 0;
    for (int channel = 0; channel < 4; channel++) begin
      fabric[channel].hold = counts[channel] > 0;
      for (int number = 0; number < counts[channel]; number++) begin
        bit [47:0] base;
        base = block_on_channel(origin, rows, channel, 0);
        block_row[base[47:6]] = rows;
        void'(returns.add_element(rows, 0));
        void'(returns.add_element(rows, 1));
        push_op(strided_op(base, 8, 2));
        rows++;
      end
    end
    for (int channel = 0; channel < 4; channel++) begin
      if (counts[channel] > 0) begin
        wait_outstanding(channel, counts[channel], "held pairs");
      end
    end

    // Release after the fabric latency has passed, so that every channel starts sending in the same cycle
    core_cycles(30);
    for (int channel = 0; channel < 4; channel++) begin
      fabric[channel].log_cycle.delete();
      fabric[channel].log_block.delete();
      fabric[channel].log_on = 1'b1;
      fabric[channel].hold = 1'b0;
    end
    drain();
    for (int channel = 0; channel < 4; channel++) begin
      fabric[channel].log_on = 1'b0;
      foreach (fabric[channel].log_cycle[number]) begin
        bit [41:0] key;
        key = fabric[channel].log_block[number][47:6];
        if (!block_row.exists(key)) begin
          report_error($sformatf("held pairs: channel %0d answered block %012h, which no operation of the phase names", channel, fabric[channel].log_block[number]));
          continue;
        end
        returns.add_response(fabric[channel].log_cycle[number], channel, 2 * block_row[key], 2 * block_row[key] + 1);
      end
    end
    if (wb_event_cycle.size() != rows) begin
      report_error($sformatf("held pairs: %0d writeback beats for %0d operations", wb_event_cycle.size(), rows));
    end
  endtask

  // Beats of the last phase that differ from the given cycles
  function automatic int beats_missed(longint expected [$]);
    int missed;
    missed = 0;
    foreach (expected[row]) begin
      if (row >= wb_event_cycle.size() || wb_event_cycle[row] != expected[row]) begin
        missed++;
      end
    end
    return missed;
  endfunction

  // Return lane 1 of partition 0 backed up behind refusals. Channels 0 and 1 each return a string of blocks with one element of
  // bank 0 and one of bank 1, so both partitions ask for pair 0 on both lanes. Partition 1 wins pair 0 only in the cycles in
  // which it holds the priority (rotation 3 for pair 0) and partition 0 in the other three, where it owns the pair or comes
  // first after the owner. Partition 0 is therefore refused once in every four cycles, its lanes fill up from the walker at one
  // element a cycle, and after a refusal the next choice is made among all its elements of pair 0 in rank 3 (pair p xor 1).
  // With 24 blocks the lane comes to hold seven elements, and at one such choice the oldest sits in entry 6. The order and
  // cycle of every grant, the writeback cycle of every row and the REFUSED count follow from the rules of Return lanes and of
  // the reorder buffer's arbiter, which the return-path model applies cycle by cycle. An element presented in cycle r is
  // granted at its end, and its row is written back in r + 4, or one cycle after the row before it if that is later.
  task automatic lane_refusal_phase();
    ReturnModel calibration;
    ReturnModel returns;
    longint expected [$];
    longint faulty [$];
    int faulty_refusals;
    int rows;
    int phase;
    int calibration_refusals;
    int missed;
    int fault_missed;
    progress("return lane 1 of partition 0 after refusals");
    set_fabric(100, 24, 24, 1'b1);
    set_drivers(0, 0, 0);
    drain();
    check_counters("before the lane refusals");

    // Measure the rotation phase. Four partitions present banks 0 and 1 in one cycle, and the rounds two cycles apart grant
    // the owner of pair 0 and then the partitions two, one and three places after it, so each phase gives other beat cycles.
    calibration = new();
    held_pairs(48'h0000_005A_0000, '{1, 1, 1, 1}, calibration, rows);
    phase = -1;
    calibration_refusals = 0;
    for (int candidate = 0; candidate < 4; candidate++) begin
      if (!calibration.run(candidate, 1'b0)) begin
        report_error("lane refusals: the return-path model did not grant every element of the phase probe");
        return;
      end
      calibration.writeback_cycles(rows, expected);
      if (beats_missed(expected) == 0) begin
        if (phase >= 0) begin
          report_error("lane refusals: the phase probe fits two rotation phases");
        end
        phase = candidate;
        calibration_refusals = calibration.refusals;
      end
    end
    if (phase < 0) begin
      report_error($sformatf("lane refusals: the phase probe's %0d beats fit no rotation phase", wb_event_cycle.size()));
      return;
    end

    // Back up partition 0 behind partition 1
    returns = new();
    held_pairs(48'h0000_005B_0000, '{24, 16, 0, 0}, returns, rows);

    // See that the case can tell: a lane 1 that leaves entry 6 out after a refusal must give other beats or refusals
    if (!returns.run(phase, 1'b1)) begin
      report_error("lane refusals: the return-path model did not finish with entry 6 left out");
      return;
    end
    returns.writeback_cycles(rows, faulty);
    faulty_refusals = returns.refusals;
    if (!returns.run(phase, 1'b0)) begin
      report_error("lane refusals: the return-path model did not grant every element");
      return;
    end
    returns.writeback_cycles(rows, expected);
    fault_missed = 0;
    foreach (expected[row]) begin
      if (faulty[row] != expected[row]) begin
        fault_missed++;
      end
    end
    if (fault_missed == 0 && faulty_refusals == returns.refusals) begin
      report_error("lane refusals: the case gives the same beats and refusals with entry 6 left out, so it tests nothing");
    end

    // Check every beat against the model
    missed = beats_missed(expected);
    if (missed > 0) begin
      foreach (expected[row]) begin
        if (row < wb_event_cycle.size() && wb_event_cycle[row] != expected[row]) begin
          report_error($sformatf("lane refusals: row %0d written back in cycle %0d, the rules give %0d", row, wb_event_cycle[row] - wb_event_cycle[0], expected[row] - wb_event_cycle[0]));
        end
      end
    end
    progress($sformatf("lane refusals: rotation phase %0d, lane 1 of partition 0 held up to %0d elements, %0d of %0d beats in the cycles the rules give (%0d differ with entry 6 left out), %0d and %0d refusals", phase, returns.deepest[1], rows - missed, rows, fault_missed, calibration_refusals, returns.refusals));
    refused_rule = 3;
    refused_expect = last_refused + 32'(calibration_refusals + returns.refusals);
    check_counters("after the lane refusals");
  endtask

  task automatic test_mixed();
    bit [31:0] value;
    set_drivers(0, 0, 0);

    // One partition alone has no bank to share, so nothing is refused
    progress("traffic on channel 0 alone");
    drain();
    check_counters("before channel 0 alone");
    set_fabric(70, 1, 40, 1'b0);
    for (int number = 0; number < 24; number++) begin
      if (number % 2 == 0) begin
        bit [47:0] addresses [$];
        int length;
        length = rng.range(1, 64);
        for (int element = 0; element < length; element++) begin
          addresses.push_back(block_on_channel(48'h0000_0056_0000, int'(rng.below(12)), 0, int'(rng.below(8))));
        end
        push_op(gather_at(48'h0000_0056_0000, addresses));
      end else begin
        push_op(strided_op(block_on_channel(48'h0000_0057_0000, 0, 0, int'(rng.below(8))), 256, rng.range(1, 64)));
      end
    end
    drain();
    refused_rule = 1;
    check_counters("channel 0 alone");

    // Every partition returns bank-0 elements at once, after its fabric held back its responses
    progress("bank conflicts: four partitions return to bank 0 together");
    set_fabric(100, 24, 24, 1'b1);
    for (int channel = 0; channel < 4; channel++) begin
      fabric[channel].hold = 1'b1;
    end
    for (int number = 0; number < 64; number++) begin
      push_op(strided_op(block_on_channel(48'h0000_0058_0000, number, number % 4, 0), 8, 1));
    end
    for (int channel = 0; channel < 4; channel++) begin
      wait_outstanding(channel, 16, "held responses");
    end
    core_cycles(30);
    for (int channel = 0; channel < 4; channel++) begin
      fabric[channel].hold = 1'b0;
    end
    drain();
    refused_rule = 2;
    check_counters("after bank conflicts");

    // Return lane 1 backed up behind refusals, in the cycles the rules give
    lane_refusal_phase();


    // Stride 24 right behind scattered gathers on the same blocks
    progress("scattered gathers followed by stride 24");
    set_fabric(100, 24, 24, 1'b1);
    for (int number = 0; number < 4; number++) begin
      push_op(scattered_op(48'h0000_0050_0000, 64 * number, 256));
      push_op(strided_op(48'h0000_0050_0000 + 48'(number * 6144), 24, 256));
      push_op(strided_op(48'h0000_0050_0008, 24, 256));
    end
    drain();
    set_fabric(80, 1, 50, 1'b0);
    for (int number = 0; number < 4; number++) begin
      push_op(scattered_op(48'h0000_0051_0000, 64 * number, rng.range(16, 256)));
      push_op(strided_op(48'h0000_0051_0000 + 48'(number * 1024), 24, 256));
    end
    drain();

    // Every element requested alone
    progress("merge_off");
    junk_fields = 1'b1;
    merge_off_phase(30, 40);

    // A CFG write that follows another within its transfer must reach the core
    progress("CFG writes in quick succession");
    for (int gap = 0; gap < 10; gap++) begin
      RingPacket first;
      RingPacket second;
      drain();
      first = make_packet(1'b1, REG_CFG, 32'(rng.below(64)));
      second = make_packet(1'b1, REG_CFG, 32'h100 | 32'(rng.below(64)));
      second.gap = gap;
      ring_send(first);
      ring_send(second);
      ring_wait(second);
      last_write_edge = second.last_edge;
      ring_applied();
      single_word_phase(2, 30);
      ring_write(REG_CFG, 32'(rng.below(64)));
      ring_applied();
    end

    // CFG writes while operations run
    progress("CFG writes during traffic");
    set_drivers(10, 10, 30);
    for (int number = 0; number < 60; number++) begin
      push_op(random_op(40));
    end
    while (op_queue.size() > 0) begin
      ring_write(REG_CFG, 32'(rng.next()));
      ring_read(REG_CFG, value);
      ring_cycles(rng.range(0, 6));
    end
    check_counters("mixed, during traffic");
    drain();
    ring_write(REG_CFG, CFG_RESET);
    ring_applied();
    check_counters("mixed, quiet");
  endtask

  task automatic test_random();
    Op op;
    real rate;
    Op ops [$];
    set_drivers(15, 25, 30);
    junk_fields = 1'b1;

    // Random traffic with ring traffic alongside
    progress("random traffic");
    fork
      ring_background();
    join_none
    for (int round = 0; round < 6; round++) begin
      for (int channel = 0; channel < 4; channel++) begin
        fabric[channel].ready_percent = rng.range(20, 100);
        fabric[channel].latency_min = rng.range(1, 8);
        fabric[channel].latency_max = fabric[channel].latency_min + rng.range(0, 80);
        fabric[channel].oldest_first = rng.chance(30);
      end
      for (int number = 0; number < 20; number++) begin
        push_op(random_op(40));
      end
      drain();
    end
    stop_background();
    check_counters("random");

    // Gather of random addresses
    set_fabric(100, 24, 24, 1'b1);
    set_drivers(0, 0, 0);
    for (int number = 0; number < 6; number++) begin
      op = indexed_op(48'(rng.next()), 3, 256);
      for (int element = 0; element < 256; element++) begin
        op.index[element] = rng.next();
      end
      ops.push_back(op);
    end
    stream_rate("gather of random addresses", ops, rate);
    check_counters("random gather");
  endtask

  task automatic test_core_reset();
    bit [31:0] value;
    set_drivers(10, 20, 30);
    junk_fields = 1'b1;

    // Core reset in mid-traffic, with an access in its first cycle
    for (int round = 0; round < 5; round++) begin
      int length;
      length = round < 3 ? core_reset_length : core_reset_length + rng.range(1, 60);
      progress($sformatf("core reset of %0d cycles in mid-traffic", length));
      set_fabric(rng.range(40, 100), 1, rng.range(1, 60), rng.chance(50));
      for (int number = 0; number < 12; number++) begin
        push_op(random_op(40));
      end
      core_cycles(rng.range(20, 400));
      start_core_reset(length);
      push_op(rng.chance(50) ? random_indexed() : random_strided());
      push_op(random_op(50));
      wait_core_release();
      drain();
      check_counters("after core reset");
    end

    // The core reset clears the snapshot as well as the counters
    progress("snapshot after a core reset");
    drain();
    check_counters("before the core reset");
    start_core_reset(core_reset_length);
    wait_core_release();
    ring_cycles(17);
    ring_read_range(REG_OPS, 32'd0, 32'd0, value);
    ring_read_range(REG_ELEMS, 32'd0, 32'd0, value);
    ring_read_range(REG_REQS, 32'd0, 32'd0, value);
    ring_read_range(REG_RSPS, 32'd0, 32'd0, value);
    ring_read_range(REG_REFUSED, 32'd0, 32'd0, value);
    ring_read_range(REG_EVICT, 32'd0, 32'd0, value);

    // Partitions that present one bank-0 and one bank-1 element in the same cycle: each round grants one lane per bank and the rest
    // present again two cycles later, so k partitions are refused k(k-1) times. A core reset before each case gives every partition
    // the same state, so that their responses reach the lanes in the same cycle.
    progress("bank conflicts of two to four partitions after a core reset, counted");
    set_fabric(100, 24, 24, 1'b1);
    set_drivers(0, 0, 0);
    for (int subset = 0; subset < 6; subset++) begin
      int channels [6] = '{3, 12, 9, 7, 14, 15};
      int partitions;
      partitions = $countones(channels[subset]);
      drain();
      start_core_reset(core_reset_length);
      wait_core_release();
      ring_cycles(17);
      for (int channel = 0; channel < 4; channel++) begin
        if (channels[subset][channel]) begin
          fabric[channel].hold = 1'b1;
          push_op(strided_op(block_on_channel(48'h0000_0079_0000, subset, channel, 0), 8, 2));
        end
      end
      for (int channel = 0; channel < 4; channel++) begin
        if (channels[subset][channel]) begin
          wait_outstanding(channel, 1, "held response");
        end
      end
      // Release after the fabric latency has passed, so that every held response leaves at once
      core_cycles(30 + subset);
      for (int channel = 0; channel < 4; channel++) begin
        fabric[channel].hold = 1'b0;
      end
      drain();
      refused_rule = 3;
      refused_expect = 32'(partitions * (partitions - 1));
      check_counters($sformatf("%0d partitions on banks 0 and 1", partitions));
    end

    // Long core reset: STATUS, a CFG write and a snapshot while it lasts
    progress("long core reset with ring accesses");
    for (int number = 0; number < 10; number++) begin
      push_op(random_op(40));
    end
    core_cycles(100);
    start_core_reset(600);
    ring_cycles(8);
    ring_read(REG_STATUS, value);
    ring_write(REG_CFG, 32'h100 | 32'(rng.below(64)));
    ring_write(REG_SNAP, 32'(rng.next()));
    ring_read(REG_STATUS, value);
    ring_read(REG_CFG, value);
    wait_core_release();
    ring_cycles(26);
    ring_read(REG_STATUS, value);
    ring_read_range(REG_OPS, 32'd0, 32'd0, value);
    ring_read_range(REG_ELEMS, 32'd0, 32'd0, value);
    ring_read_range(REG_REQS, 32'd0, 32'd0, value);
    ring_read_range(REG_RSPS, 32'd0, 32'd0, value);
    ring_read_range(REG_REFUSED, 32'd0, 32'd0, value);
    ring_read_range(REG_EVICT, 32'd0, 32'd0, value);

    // The CFG written in the reset reaches the core once it ends
    progress("CFG written during the core reset applies after it");
    single_word_phase(6, 40);

    // A core reset alone sends CFG again
    progress("core reset alone keeps merge_off");
    start_core_reset(core_reset_length);
    wait_core_release();
    ring_cycles(17);
    single_word_phase(6, 40);
    ring_write(REG_CFG, CFG_RESET);
    ring_applied();

    // Reset while responses are pending on every channel
    progress("core reset with every channel busy");
    set_fabric(100, 30, 60, 1'b0);
    for (int number = 0; number < 6; number++) begin
      push_op(scattered_op(48'h0000_0077_0000, 256 * number, 256));
    end
    core_cycles(120);
    start_core_reset(core_reset_length);
    push_op(strided_op(48'h0000_0078_0040, 8, 256));
    wait_core_release();
    drain();
    read_all_registers("after the last core reset");
  endtask

  function automatic RingPacket random_packet();
    RingPacket packet;
    int pick;
    pick = int'(rng.below(10));
    case (pick)
      0, 1: packet = make_packet(1'b0, REG_CFG, 32'(rng.next()));
      2: packet = make_packet(1'b0, REG_ID, 32'(rng.next()));
      3: packet = make_packet(1'b0, REG_STATUS, 32'(rng.next()));
      4: packet = make_packet(1'b1, REG_CFG, 32'(rng.next()));
      5: packet = ring_packet(rng.chance(50), 1'b0, 2'(rng.next()), 4'(rng.range(3, 15)), 8'(rng.next()), 32'(rng.next()), 6, 0);
      6: packet = ring_packet(rng.chance(50), 1'b1, 2'(rng.next()), 4'd2, REG_CFG, 32'(rng.next()), 6, 0);
      7: packet = ring_packet(rng.chance(50), 1'b0, 2'(rng.next()), 4'd2, REG_CFG, 32'(rng.next()), rng.range(1, 5), 0);
      8: packet = make_packet(1'b0, 8'(4 * rng.range(10, 63)), 32'(rng.next()));
      default: packet = ring_packet(rng.chance(50), 1'b0, 2'(rng.next()), 4'(rng.range(0, 1)), REG_CFG, 32'(rng.next()), rng.range(1, 6), 0);
    endcase
    packet.gap = rng.chance(50) ? 0 : rng.range(1, 4);
    return packet;
  endfunction

  task automatic test_ring_reset();
    bit [31:0] value;
    RingPacket first;
    RingPacket packet;
    set_drivers(10, 20, 30);
    set_fabric(70, 1, 40, 1'b0);
    junk_fields = 1'b1;

    for (int round = 0; round < 5; round++) begin
      progress($sformatf("ring reset %0d in mid-traffic", round));
      for (int number = 0; number < 16; number++) begin
        push_op(random_op(40));
      end
      ring_write(REG_CFG, 32'(rng.next()));
      if (round == 0 || round == 3) begin

        // Packets arriving before, during and after the reset, and a read in its sixth cycle after a 24-cycle reset
        for (int number = 0; number < 10; number++) begin
          packet = random_packet();
          packet.gap = rng.range(0, 1);
          ring_send(packet);
        end
        ring_cycles(rng.range(3, 20));
        start_ring_reset(round == 3 ? 24 : ring_reset_length);
        ring_cycles(round == 3 ? 12 : 1);
        first = make_packet(1'b0, REG_CFG, 32'(rng.next()));
        first.after_release = RING_TAKE;
        first.release_serial = ring_release_serial + 1;
        ring_queue.push_front(first);
      end else begin

        // A CFG write or read whose first byte arrives in the sixth cycle after ring_rst_n rises, which must be served
        ring_quiet();
        if (round == 2) begin
          first = make_packet(1'b0, REG_CFG, 32'(rng.next()));
        end else begin
          first = make_packet(1'b1, REG_CFG, 32'h0000_0100 | 32'(rng.below(64)));
        end
        first.after_release = RING_TAKE;
        first.release_serial = ring_release_serial + 1;
        ring_send(first);
        start_ring_reset(ring_reset_length);
      end
      wait_ring_release();
      ring_wait(first);
      if (first.aborted || first.first_edge != ring_release_edge + RING_TAKE) begin
        report_error($sformatf("the packet that starts in the sixth cycle after the ring reset was not served (first byte at %0d cycles)", first.first_edge - ring_release_edge));
      end
      ring_quiet();
      ring_read(REG_CFG, value);
      ring_read(REG_ID, value);
      if (first.is_write()) begin

        // The write in the first cycle of the node reaches the core
        last_write_edge = first.last_edge;
        ring_applied();
        drain();
        single_word_phase(4, 40);
        ring_write(REG_CFG, CFG_RESET);
        ring_applied();
      end
      drain();
      check_counters("after ring reset");
    end

    // Both resets at their minimum length together, in mid-traffic
    progress("core and ring reset together");
    for (int number = 0; number < 12; number++) begin
      push_op(random_op(40));
    end
    core_cycles(150);
    ring_reset_left = ring_reset_length;
    start_core_reset(core_reset_length);
    push_op(random_op(40));
    wait_core_release();
    wait_ring_release();
    wait_ring_ready();
    drain();
    read_all_registers("after both resets");

    // The handshake works after the ring reset
    progress("merge_off after the ring reset");
    merge_off_phase(6, 40);
  endtask

  // Reset in each ring cycle of a CFG transfer, then every register read back
  task automatic sweep_point(int kind, int offset);
    RingPacket packet;
    bit [31:0] written;
    drain();
    ring_quiet();
    written = 32'h100 | 32'(rng.below(64));
    packet = make_packet(1'b1, REG_CFG, written);
    ring_send(packet);
    while (packet.first_edge == 0 || ring_edge < packet.first_edge + offset) begin
      @(posedge ring_clk);
    end
    if (kind != 1) begin
      core_reset_request = core_reset_length;
    end
    if (kind != 0) begin
      ring_reset_left = ring_reset_length;
    end
    if (kind != 1) begin
      wait_core_reset();
    end
    wait_core_release();
    wait_ring_release();
    ring_quiet();
    wait_ring_ready();
    ring_cycles(17);
    read_all_registers($sformatf("reset kind %0d at ring cycle %0d of a CFG write", kind, offset));
    if (cfg_shadow[8]) begin
      single_word_phase(2, 30);
    end else begin
      ring_write(REG_CFG, 32'h100 | 32'(rng.below(64)));
      ring_applied();
      single_word_phase(2, 30);
    end
    ring_write(REG_CFG, CFG_RESET);
    ring_applied();
  endtask

  task automatic test_reset_sweep();
    set_fabric(100, 1, 30, 1'b0);
    set_drivers(0, 0, 0);
    for (int offset = 0; offset < 14; offset++) begin
      progress($sformatf("core reset at ring cycle %0d of a CFG write", offset));
      sweep_point(0, offset);
    end
    for (int offset = 0; offset < 14; offset++) begin
      progress($sformatf("ring reset at ring cycle %0d of a CFG write", offset));
      sweep_point(1, offset);
    end
    for (int offset = 0; offset < 14; offset += 6) begin
      progress($sformatf("both resets at ring cycle %0d of a CFG write", offset));
      sweep_point(2, offset);
    end
  endtask

  task automatic test_ring();
    bit [31:0] value;
    bit [31:0] held [4];
    RingPacket packet;
    bit [7:0] read_only [8] = '{REG_ID, REG_STATUS, REG_OPS, REG_ELEMS, REG_REQS, REG_RSPS, REG_REFUSED, REG_EVICT};
    set_fabric(80, 1, 40, 1'b0);
    set_drivers(10, 10, 20);

    // Registers
    progress("register reads and writes");
    read_all_registers("reset values");
    ring_write(REG_CFG, 32'hFFFF_FFFF);
    ring_read(REG_CFG, value);
    ring_write(REG_CFG, 32'h0000_0000);
    ring_read(REG_CFG, value);
    for (int number = 0; number < 8; number++) begin
      ring_write(read_only[number], 32'hFFFF_FFFF);
    end
    for (int number = 0; number < 6; number++) begin
      ring_write(8'(4 * rng.range(10, 63)), 32'hFFFF_FFFF);
    end
    ring_write(8'h05, 32'hFFFF_FFFF);
    read_all_registers("after writes to read-only and unused addresses");
    for (int number = 0; number < 8; number++) begin
      bit [7:0] unused [8] = '{8'h01, 8'h05, 8'h28, 8'h2C, 8'h40, 8'h80, 8'hFC, 8'hFF};
      ring_read(unused[number], value);
    end

    // STATUS read 8 ring_clk cycles after the last byte of a CFG or SNAP write, with and without traffic
    progress("STATUS 8 cycles after CFG and SNAP writes");
    for (int number = 0; number < 8; number++) begin
      RingPacket batch [$];
      RingPacket status;
      if (number >= 4) begin
        push_op(random_op(40));
        push_op(random_op(40));
      end
      batch.push_back(make_packet(1'b1, number % 2 == 0 ? REG_CFG : REG_SNAP, 32'(rng.next())));
      status = read_packet(REG_STATUS);
      status.gap = 7;
      batch.push_back(status);
      ring_batch(batch);
      if (status.expect_mask[number % 2] !== 1'b1) begin
        report_error("STATUS read 8 cycles after a write was not judged");
      end
    end
    drain();
    ring_write(REG_CFG, CFG_RESET);
    ring_applied();

    // Packets back to back and with gaps
    progress("packets back to back");
    for (int number = 0; number < 40; number++) begin
      packet = make_packet(rng.chance(30), rng.chance(50) ? REG_CFG : REG_ID, 32'(rng.next()));
      packet.gap = rng.chance(60) ? 0 : rng.range(1, 3);
      ring_send(packet);
    end
    ring_quiet();

    // Packets for other nodes and packets already done
    progress("packets for other nodes");
    for (int number = 0; number < 30; number++) begin
      int node;
      node = rng.range(0, 15);
      if (node == 2) begin
        node = 3;
      end
      packet = ring_packet(rng.chance(50), rng.chance(30), 2'(rng.next()), 4'(node), 8'(rng.next()), 32'(rng.next()), 6, rng.range(0, 2));
      ring_send(packet);
      packet = ring_packet(rng.chance(50), 1'b1, 2'(rng.next()), 4'd2, rng.chance(50) ? REG_CFG : REG_SNAP, 32'(rng.next()), 6, rng.range(0, 2));
      ring_send(packet);
    end
    ring_quiet();
    ring_read(REG_CFG, value);

    // Cut-short packets
    progress("cut-short packets");
    for (int length = 1; length < 6; length++) begin
      packet = ring_packet(1'b1, 1'b0, 2'(rng.next()), 4'd2, REG_CFG, 32'h0000_0125, length, 1);
      ring_send(packet);
      packet = ring_packet(rng.chance(50), 1'b0, 2'(rng.next()), 4'(rng.range(3, 15)), 8'(rng.next()), 32'(rng.next()), length, 1);
      ring_send(packet);
      packet = ring_packet(1'b0, 1'b0, 2'(rng.next()), 4'd2, REG_ID, 32'(rng.next()), length, 1);
      ring_send(packet);
      packet = make_packet(1'b0, REG_CFG, 32'(rng.next()));
      packet.gap = 1;
      ring_send(packet);
    end
    ring_quiet();

    // Snapshot in traffic, and a cut-short snapshot that must not take one
    progress("snapshots");
    for (int number = 0; number < 30; number++) begin
      push_op(random_op(40));
    end
    core_cycles(200);
    check_counters("during traffic");
    drain();
    check_counters("quiet");

    // Read each counter right behind a snapshot write, while snap_busy is still 1, where its value is not defined
    for (int number = 2; number < 8; number++) begin
      RingPacket batch [$];
      batch.push_back(make_packet(1'b1, REG_SNAP, 32'(rng.next())));
      batch.push_back(read_packet(read_only[number]));
      ring_batch(batch);
    end
    ring_cycles(9);
    held[0] = model.ops_accepted;
    held[1] = model.elements_written;
    held[2] = model.requests;
    held[3] = model.responses;
    for (int number = 0; number < 4; number++) begin
      push_op(random_op(40));
    end
    drain();
    for (int length = 1; length < 6; length++) begin
      packet = ring_packet(1'b1, 1'b0, 2'd0, 4'd2, REG_SNAP, 32'd0, length, 1);
      ring_send(packet);
    end
    ring_quiet();
    ring_cycles(9);
    ring_read_range(REG_OPS, held[0], held[0], value);
    ring_read_range(REG_ELEMS, held[1], held[1], value);
    ring_read_range(REG_REQS, held[2], held[2], value);
    ring_read_range(REG_RSPS, held[3], held[3], value);
    check_counters("after cut-short snapshots");

    // Random ring traffic while operations run
    progress("ring traffic during operations");
    fork
      ring_background();
    join_none
    for (int number = 0; number < 40; number++) begin
      push_op(random_op(40));
    end
    drain();
    stop_background();
    check_counters("ring");
  endtask

  // Run settings from the command line
  task automatic read_settings();
    real value;
    int number;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", number)) begin
      seed = number;
    end
    if ($value$plusargs("period_ns=%f", value)) begin
      core_period = value;
    end
    if ($value$plusargs("ring_ns=%f", value)) begin
      ring_period = value;
    end
    if ($value$plusargs("fabric_latency=%d", number)) begin
      fabric_latency = number;
    end
    if (fabric_latency < 1 || fabric_latency > 60) begin
      report_error($sformatf("+fabric_latency=%0d is outside 1 to 60 cycles", fabric_latency));
    end
    if ($value$plusargs("figure_prefix=%s", figure_prefix)) begin
    end
    if ($value$plusargs("trace=%s", trace_stream)) begin
      if (!PROBES) begin
        report_error("+trace needs the probes, and the bench was built without GCU_TB_PROBES");
      end
      if (test_name != "workload") begin
        report_error($sformatf("+trace follows a stream of the workload, not of the %s run", test_name));
      end
    end
    if ($value$plusargs("trace_from=%d", number)) begin
      trace_from = number;
    end
    if ($value$plusargs("trace_cycles=%d", number)) begin
      trace_cycles = number;
    end
    core_reset_length = 32;
    while (core_reset_length * core_period < 40.0) begin
      core_reset_length++;
    end
    ring_reset_length = 4;
    while (ring_reset_length * ring_period < 40.0) begin
      ring_reset_length++;
    end
  endtask

  // Watchdog on simulated time
  task automatic run_watchdog();
    #(run_limit_ns);
    report_error($sformatf("watchdog: the run passed %0.0f ns", run_limit_ns));
    finish_run();
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    read_settings();
    rng = new(64'(seed) * 64'd1_000_003 + 64'(test_name.len()));
    model = new();
    for (int channel = 0; channel < 4; channel++) begin
      fabric[channel] = new(channel, rng, model);
    end
    for (int slot = 0; slot < 8; slot++) begin
      base_pool[slot] = 48'(rng.next());
    end
    ring_phase = real'(rng.below(1000)) * ring_period / 1000.0;
    core_reset_left = core_reset_length;
    ring_reset_left = ring_reset_length;
    $display("[%0t] %s: seed %0d, core_clk %0.3f ns, ring_clk %0.3f ns, ring phase %0.3f ns", $realtime, test_name, seed, core_period, ring_period, ring_phase);
    fork
      run_core_clock();
      run_ring_clock();
      run_watchdog();
    join_none

    // Both resets together from the start
    wait_core_release();
    wait_ring_release();
    wait_ring_ready();
    progress("out of reset");

    case (test_name)
      "workload": test_workload();
      "strided": test_strided();
      "indexed": test_indexed();
      "mixed": test_mixed();
      "random": test_random();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "reset_sweep": test_reset_sweep();
      "ring": test_ring();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    drain();
    ring_quiet();
    finish_run();
  end

endmodule
