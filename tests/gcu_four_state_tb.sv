// Four-state reset bench of the GCU

`timescale 1ns/1ps

module gcu_four_state_tb;

    localparam real CORE_PERIOD = 1.25;
    localparam real RING_PERIOD = 10.37;
    localparam int CORE_RESET_CYCLES = 40;
    localparam int RING_RESET_CYCLES = 5;
    localparam int FABRIC_DELAY = 10;
    localparam int FABRIC_CREDITS = 8;

    reg core_clk = 1'b0;
    reg ring_clk = 1'b0;
    reg core_rst_n = 1'b0;
    reg ring_rst_n = 1'b0;

    reg          op_valid = 1'b0;
    wire         op_ready;
    reg  [95:0]  op_data = '0;
    reg          idx_valid = 1'b0;
    wire         idx_ready;
    reg  [511:0] idx_data = '0;
    wire         wb_valid;
    wire [7:0]   wb_mask;
    wire [511:0] wb_data;
    wire [19:0]  scan_out;
    wire [3:0]   req_valid;
    reg  [3:0]   req_ready = '1;
    wire [47:0]  req_addr [4];
    wire [15:0]  req_mask [4];
    wire [5:0]   req_id [4];
    reg  [3:0]   rsp_valid = '0;
    reg  [5:0]   rsp_id [4] = '{default: '0};
    reg  [511:0] rsp_data [4] = '{default: '0};
    wire [3:0]   rsp_credit;
    reg          ring_in_valid = 1'b0;
    reg  [7:0]   ring_in_data = '0;
    wire         ring_out_valid;
    wire [7:0]   ring_out_data;

    gcu dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .scan_en        (1'b0),
        .scan_in        (20'd0),
        .scan_out       (scan_out),
        .op_valid       (op_valid),
        .op_ready       (op_ready),
        .op_data        (op_data),
        .idx_valid      (idx_valid),
        .idx_ready      (idx_ready),
        .idx_data       (idx_data),
        .wb_valid       (wb_valid),
        .wb_mask        (wb_mask),
        .wb_data        (wb_data),
        .ch0_req_valid  (req_valid[0]),
        .ch0_req_ready  (req_ready[0]),
        .ch0_req_addr   (req_addr[0]),
        .ch0_req_mask   (req_mask[0]),
        .ch0_req_id     (req_id[0]),
        .ch0_rsp_valid  (rsp_valid[0]),
        .ch0_rsp_id     (rsp_id[0]),
        .ch0_rsp_data   (rsp_data[0]),
        .ch0_rsp_credit (rsp_credit[0]),
        .ch1_req_valid  (req_valid[1]),
        .ch1_req_ready  (req_ready[1]),
        .ch1_req_addr   (req_addr[1]),
        .ch1_req_mask   (req_mask[1]),
        .ch1_req_id     (req_id[1]),
        .ch1_rsp_valid  (rsp_valid[1]),
        .ch1_rsp_id     (rsp_id[1]),
        .ch1_rsp_data   (rsp_data[1]),
        .ch1_rsp_credit (rsp_credit[1]),
        .ch2_req_valid  (req_valid[2]),
        .ch2_req_ready  (req_ready[2]),
        .ch2_req_addr   (req_addr[2]),
        .ch2_req_mask   (req_mask[2]),
        .ch2_req_id     (req_id[2]),
        .ch2_rsp_valid  (rsp_valid[2]),
        .ch2_rsp_id     (rsp_id[2]),
        .ch2_rsp_data   (rsp_data[2]),
        .ch2_rsp_credit (rsp_credit[2]),
        .ch3_req_valid  (req_valid[3]),
        .ch3_req_ready  (req_ready[3]),
        .ch3_req_addr   (req_addr[3]),
        .ch3_req_mask   (req_mask[3]),
        .ch3_req_id     (req_id[3]),
        .ch3_rsp_valid  (rsp_valid[3]),
        .ch3_rsp_id     (rsp_id[3]),
        .ch3_rsp_data   (rsp_data[3]),
        .ch3_rsp_credit (rsp_credit[3]),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data)
    );

    always #(CORE_PERIOD / 2) core_clk = ~core_clk;

    initial begin
        #(RING_PERIOD / 3);
        forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    end

    // One-bit control outputs of the top and of each partition, seen at the
    // partition pins
    wire [11:0] top_control = {op_ready, idx_ready, wb_valid, req_valid, rsp_credit, ring_out_valid};
    wire [9:0] chan_control [4] = '{
        {dut.u_chan0.arr_credit, dut.u_chan0.ret_valid, dut.u_chan0.evt_req, dut.u_chan0.evt_rsp, dut.u_chan0.evt_evict, dut.u_chan0.req_valid, dut.u_chan0.rsp_credit},
        {dut.u_chan1.arr_credit, dut.u_chan1.ret_valid, dut.u_chan1.evt_req, dut.u_chan1.evt_rsp, dut.u_chan1.evt_evict, dut.u_chan1.req_valid, dut.u_chan1.rsp_credit},
        {dut.u_chan2.arr_credit, dut.u_chan2.ret_valid, dut.u_chan2.evt_req, dut.u_chan2.evt_rsp, dut.u_chan2.evt_evict, dut.u_chan2.req_valid, dut.u_chan2.rsp_credit},
        {dut.u_chan3.arr_credit, dut.u_chan3.ret_valid, dut.u_chan3.evt_req, dut.u_chan3.evt_rsp, dut.u_chan3.evt_evict, dut.u_chan3.req_valid, dut.u_chan3.rsp_credit}
    };
    localparam string TOP_NAMES = "op_ready idx_ready wb_valid chN_req_valid[3:0] chN_rsp_credit[3:0] ring_out_valid";
    localparam string CHAN_NAMES = "arr_credit[1:0] ret_valid[1:0] evt_req evt_rsp evt_evict req_valid rsp_credit";

    int cycle = 0;
    bit checking = 1'b0;
    int unknown_cycles = 0;
    int beats = 0;

    // Report any unknown control output, every core cycle from the end of
    // the first reset on. Data that comes with a valid must be known too.
    always @(negedge core_clk) begin
        cycle <= cycle + 1;
        if (checking) begin
            bit bad;
            bad = $isunknown(top_control) || (wb_valid === 1'b1 && $isunknown(wb_mask));
            for (int chan = 0; chan < 4; chan++) begin
                bad = bad || $isunknown(chan_control[chan]);
            end
            if (bad) begin
                if (unknown_cycles < 10) begin
                    $display("four-state: cycle %0d: unknown control output, top %b (%s), wb_mask %b", cycle, top_control, TOP_NAMES, wb_mask);
                    for (int chan = 0; chan < 4; chan++) begin
                        $display("four-state:   u_chan%0d %b (%s)", chan, chan_control[chan], CHAN_NAMES);
                    end
                end
                unknown_cycles++;
            end
            if (wb_valid === 1'b1) begin
                beats++;
            end
        end
    end

    // Memory fabric, acting between the clock edges. A request is taken at
    // once and answered FABRIC_DELAY cycles later, one response a cycle per
    // channel while credits last. It is reset with the core.
    int fabric_credits [4];
    int pending_id [4][$];
    int pending_cycle [4][$];
    reg [47:0] pending_addr [4][$];

    always @(negedge core_clk) begin
        for (int channel = 0; channel < 4; channel++) begin
            if (!core_rst_n) begin
                fabric_credits[channel] = FABRIC_CREDITS;
                pending_id[channel].delete();
                pending_cycle[channel].delete();
                pending_addr[channel].delete();
                rsp_valid[channel] <= 1'b0;
            end else begin
                if (rsp_credit[channel] === 1'b1) begin
                    fabric_credits[channel]++;
                end
                if (req_valid[channel] === 1'b1 && req_ready[channel]) begin
                    pending_id[channel].push_back(req_id[channel]);
                    pending_cycle[channel].push_back(cycle);
                    pending_addr[channel].push_back(req_addr[channel]);
                end
                if (pending_id[channel].size() > 0 && fabric_credits[channel] > 0 && cycle - pending_cycle[channel][0] >= FABRIC_DELAY) begin
                    reg [47:0] block;
                    block = pending_addr[channel].pop_front();
                    void'(pending_cycle[channel].pop_front());
                    rsp_valid[channel] <= 1'b1;
                    rsp_id[channel] <= pending_id[channel].pop_front();
                    for (int word = 0; word < 8; word++) begin
                        rsp_data[channel][64 * word +: 64] <= {16'h0, block + 48'(8 * word)};
                    end
                    fabric_credits[channel]--;
                end else begin
                    rsp_valid[channel] <= 1'b0;
                end
            end
        end
    end

    // Offer a strided operation until it is taken. The transfer happens at
    // the rising edge after a falling edge that sees op_ready high.
    task automatic send_strided(input reg [47:0] base, input int stride, input int length);
        @(negedge core_clk);
        op_data = '0;
        op_data[47:0] = base;
        op_data[79:48] = stride;
        op_data[87:80] = length - 1;
        op_valid = 1'b1;
        while (op_ready !== 1'b1) begin
            @(negedge core_clk);
        end
        @(negedge core_clk);
        op_valid = 1'b0;
    endtask

    task automatic expect_beats(input int wanted, input string phase);
        int waited;
        waited = 0;
        while (beats < wanted && waited < 2000) begin
            @(negedge core_clk);
            waited++;
        end
        repeat (20) @(negedge core_clk);
        if (beats != wanted) begin
            $error("four-state: %s: %0d of %0d writeback beats", phase, beats, wanted);
        end else begin
            $display("four-state: %s: %0d writeback beats", phase, beats);
        end
    endtask

    // Hold a reset for its minimum length on its own clock
    task automatic core_reset();
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
    endtask

    task automatic ring_reset();
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
    endtask

    // Read the ID register over the ring and expect it back done
    task automatic ring_read_id(input string phase);
        reg [7:0] packet [6];
        reg [7:0] seen [6];
        int count;
        packet = '{8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
        repeat (8) @(negedge ring_clk);

        // Drive a byte and look at the output at each falling edge
        count = 0;
        for (int index = 0; index < 12; index++) begin
            if (ring_out_valid === 1'b1 && count < 6) begin
                seen[count] = ring_out_data;
                count++;
            end
            ring_in_valid = index < 6;
            ring_in_data = index < 6 ? packet[index] : 8'h00;
            @(negedge ring_clk);
        end
        if (count != 6 || seen[0] !== 8'h42 || {seen[5], seen[4], seen[3], seen[2]} !== 32'h47435501) begin
            $error("four-state: %s: ring read of ID gave %0d bytes, header %h, data %h", phase, count, seen[0], {seen[5], seen[4], seen[3], seen[2]});
        end else begin
            $display("four-state: %s: ring read of ID gave %h", phase, {seen[5], seen[4], seen[3], seen[2]});
        end
    endtask

    initial begin
        // Both resets together from the unknown start state
        $display("four-state: both resets from an unknown state");
        fork
            core_reset();
            ring_reset();
        join
        checking = 1'b1;
        send_strided(48'h0000_0001_0040, 8, 16);
        expect_beats(2, "after both resets");
        ring_read_id("after both resets");

        // Core reset alone in mid-traffic, then traffic again
        $display("four-state: core reset alone in mid-traffic");
        send_strided(48'h0000_0002_0008, 24, 64);
        repeat (12) @(negedge core_clk);
        core_reset();
        beats = 0;
        send_strided(48'h0000_0003_0000, 8, 8);
        expect_beats(1, "after the core reset");
        ring_read_id("after the core reset");

        // Ring reset alone while an operation runs, which it must not disturb
        $display("four-state: ring reset alone in mid-traffic");
        beats = 0;
        send_strided(48'h0000_0004_0000, 16, 32);
        ring_reset();
        expect_beats(4, "after the ring reset");
        ring_read_id("after the ring reset");

        if (unknown_cycles) begin
            $error("four-state: FAILED, a control output was unknown in %0d cycles", unknown_cycles);
        end else begin
            $display("four-state: passed, no control output unknown in %0d core cycles after the first reset", cycle - CORE_RESET_CYCLES);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(CORE_PERIOD * 20000);
        $error("four-state: watchdog expired");
        $finish;
    end

endmodule
