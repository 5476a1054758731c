// Four-state reset bench of the channel partition

`timescale 1ns/1ps

module gcu_chan_four_state_tb;

    localparam real PERIOD = 1.25;
    localparam int RESET_CYCLES = 32;
    localparam int ELEMENTS = 16;
    localparam int FABRIC_DELAY = 8;
    localparam int FABRIC_CREDITS = 8;

    reg core_clk = 1'b0;
    reg core_rst_n = 1'b0;

    reg  [1:0]   arr_valid = '0;
    reg  [89:0]  arr_addr = '0;
    reg  [17:0]  arr_slot = '0;
    reg  [1:0]   arr_end = '0;
    wire [1:0]   arr_credit;
    wire [1:0]   ret_valid;
    wire [17:0]  ret_slot;
    wire [127:0] ret_data;
    reg  [1:0]   ret_grant = '0;
    reg  [1:0]   ret_pri = '0;
    wire         evt_req;
    wire         evt_rsp;
    wire         evt_evict;
    wire         req_valid;
    reg          req_ready = 1'b1;
    wire [47:0]  req_addr;
    wire [15:0]  req_mask;
    wire [5:0]   req_id;
    reg          rsp_valid = 1'b0;
    reg  [5:0]   rsp_id = '0;
    reg  [511:0] rsp_data = '0;
    wire         rsp_credit;
    wire [3:0]   scan_out;

    gcu_chan dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (1'b0),
        .scan_in       (4'b0000),
        .scan_out      (scan_out),
        .arr_valid     (arr_valid),
        .arr_addr      (arr_addr),
        .arr_slot      (arr_slot),
        .arr_end       (arr_end),
        .arr_credit    (arr_credit),
        .ret_valid     (ret_valid),
        .ret_slot      (ret_slot),
        .ret_data      (ret_data),
        .ret_grant     (ret_grant),
        .ret_pri       (ret_pri),
        .cfg_reach     (6'd16),
        .cfg_merge_off (1'b0),
        .evt_req       (evt_req),
        .evt_rsp       (evt_rsp),
        .evt_evict     (evt_evict),
        .req_valid     (req_valid),
        .req_ready     (req_ready),
        .req_addr      (req_addr),
        .req_mask      (req_mask),
        .req_id        (req_id),
        .rsp_valid     (rsp_valid),
        .rsp_id        (rsp_id),
        .rsp_data      (rsp_data),
        .rsp_credit    (rsp_credit)
    );

    always #(PERIOD / 2) core_clk = ~core_clk;

    // One-bit control outputs
    wire [9:0] control = {arr_credit, ret_valid, evt_req, evt_rsp, evt_evict, req_valid, rsp_credit};
    localparam string CONTROL_NAMES = "arr_credit[1:0] ret_valid[1:0] evt_req evt_rsp evt_evict req_valid rsp_credit";

    int cycle = 0;
    bit checking = 1'b0;
    int unknown_cycles = 0;
    int returned = 0;
    int requests = 0;
    int fabric_credits = FABRIC_CREDITS;
    int pending_id [$];
    int pending_cycle [$];
    reg [1:0] presented = '0;

    // Report any unknown control output, every cycle from the end of the
    // first reset on
    always @(negedge core_clk) begin
        cycle <= cycle + 1;
        if (checking && $isunknown(control)) begin
            if (unknown_cycles < 10) begin
                $display("four-state: cycle %0d: unknown control output, %b (%s)", cycle, control, CONTROL_NAMES);
            end
            unknown_cycles++;
        end
    end

    // Fabric and reorder-bank arbiter, acting between the clock edges. A
    // request is taken at once and answered FABRIC_DELAY cycles later, one
    // response a cycle while credits last. Every presented element is granted.
    always @(negedge core_clk) begin
        if (!core_rst_n) begin
            fabric_credits = FABRIC_CREDITS;
            pending_id.delete();
            pending_cycle.delete();
            rsp_valid <= 1'b0;
            ret_grant <= '0;
            presented = '0;
        end else begin
            if (rsp_credit === 1'b1) begin
                fabric_credits++;
            end
            if (req_valid === 1'b1 && req_ready) begin
                pending_id.push_back(req_id);
                pending_cycle.push_back(cycle);
                requests++;
            end
            if (pending_id.size() > 0 && fabric_credits > 0 && cycle - pending_cycle[0] >= FABRIC_DELAY) begin
                rsp_valid <= 1'b1;
                rsp_id <= pending_id.pop_front();
                void'(pending_cycle.pop_front());
                rsp_data <= {8{cycle[31:0], 32'h5a5a0000 + cycle}};
                fabric_credits--;
            end else begin
                rsp_valid <= 1'b0;
            end
            ret_grant <= presented;
            returned += $countones(presented);
            presented = ret_valid;
        end
    end

    // Send the elements of two blocks, two a cycle, lane 0 first
    task automatic send_blocks(input int first_slot);
        for (int element = 0; element < ELEMENTS; element += 2) begin
            @(negedge core_clk);
            for (int lane = 0; lane < 2; lane++) begin
                int index;
                reg [47:0] address;
                index = element + lane;
                address = 48'h0000_0010_0000 + (first_slot + index) * 8;
                arr_addr[45 * lane +: 45] = address[47:3];
                arr_slot[9 * lane +: 9] = first_slot + index;
                arr_end[lane] = (index % 8) == 7;
            end
            arr_valid = 2'b11;
        end
        @(negedge core_clk);
        arr_valid = 2'b00;
        arr_end = 2'b00;
    endtask

    // Hold the reset for its minimum length, checking from its last cycle on
    task automatic reset_partition();
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (RESET_CYCLES - 1) @(negedge core_clk);
        checking = 1'b1;
        @(negedge core_clk);
        core_rst_n = 1'b1;
        @(negedge core_clk);
    endtask

    task automatic expect_returns(input int wanted, input string phase);
        int waited;
        waited = 0;
        while (returned < wanted && waited < 400) begin
            @(negedge core_clk);
            waited++;
        end
        if (returned != wanted) begin
            $error("four-state: %s: %0d of %0d elements returned", phase, returned, wanted);
        end else begin
            $display("four-state: %s: %0d elements returned, %0d requests so far", phase, returned, requests);
        end
    endtask

    initial begin
        // Reset from the unknown start state
        $display("four-state: reset from an unknown state");
        reset_partition();
        send_blocks(0);
        expect_returns(ELEMENTS, "after the first reset");

        // Reset in mid-traffic, then traffic again
        $display("four-state: reset in mid-traffic");
        returned = 0;
        send_blocks(16);
        repeat (6) @(negedge core_clk);
        reset_partition();
        returned = 0;
        send_blocks(32);
        expect_returns(ELEMENTS, "after the reset in mid-traffic");

        repeat (20) @(negedge core_clk);
        if (unknown_cycles) begin
            $error("four-state: FAILED, a control output was unknown in %0d cycles", unknown_cycles);
        end else begin
            $display("four-state: passed, no control output unknown in %0d cycles after the first reset", cycle - RESET_CYCLES);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(PERIOD * 5000);
        $error("four-state: watchdog expired");
        $finish;
    end

endmodule
