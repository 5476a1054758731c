// Channel merge window

module chan_window #(
    parameter DEPTH = 16
) (
    input          clk,
    input          rst_n,
    input          scan_en,

    input  [5:0]   cfg_reach,
    input          cfg_merge_off,

    input  [1:0]   arr_valid,
    input  [89:0]  arr_addr,
    input  [17:0]  arr_slot,
    input  [1:0]   arr_end,
    output         take,

    output         pick_valid,
    input          pick_ready,
    output [41:0]  pick_block,
    output [7:0]   pick_used,
    output [95:0]  pick_slots,

    output         evt_evict
);

    // Configuration port registers
    reg  [5:0]  reach;
    reg         merge_off;
    wire [5:0]  reach_limit;

    always @(posedge clk) begin
        reach <= cfg_reach;
        merge_off <= cfg_merge_off;
    end

    // Close an entry once it has been open for reach cycles; reach 0 acts as 1
    assign reach_limit = (reach == 6'd0) ? 6'd0 : reach - 6'd1;

    // Arrival fields
    wire        valid0;
    wire        valid1;
    wire [41:0] block0;
    wire [41:0] block1;
    wire [11:0] element0;
    wire [11:0] element1;

    assign valid0 = arr_valid[0];
    assign valid1 = arr_valid[1];
    assign block0 = arr_addr[44:3];
    assign block1 = arr_addr[89:48];
    assign element0 = {arr_addr[2:0], arr_slot[8:0]};
    assign element1 = {arr_addr[47:45], arr_slot[17:9]};

    // Entry state
    reg  [DEPTH-1:0] valid;
    reg  [DEPTH-1:0] closed;
    reg  [7:0]       used [0:DEPTH-1];
    reg  [5:0]       age [0:DEPTH-1];
    wire [42*DEPTH-1:0] block;
    wire [96*DEPTH-1:0] slots;
    wire [DEPTH*DEPTH-1:0] older;

    wire [DEPTH-1:0] open;
    wire [DEPTH-1:0] done;

    assign open = valid & ~closed;
    assign done = valid & closed;

    // Compare both arrivals with every open entry and with each other
    wire [DEPTH-1:0] hit0;
    wire [DEPTH-1:0] hit1;
    wire [DEPTH-1:0] seven;
    wire             pair;
    wire             any_hit0;
    wire             any_hit1;
    wire             hit0_seven;

    genvar i;
    genvar j;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_compare
            assign hit0[i] = valid0 && !merge_off && open[i] && (block[42*i +: 42] == block0);
            assign hit1[i] = valid1 && !merge_off && open[i] && (block[42*i +: 42] == block1);
            assign seven[i] = used[i][6];
        end
    endgenerate

    assign pair = valid0 && valid1 && !merge_off && (block0 == block1);

    // Check only once a reset has acted, because the state before it is
    // random. The flag exists for the assertions alone.
    /* verilator lint_off PROCASSINIT */
    reg checking = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always @(posedge clk) begin
        if (!rst_n) begin
            checking <= 1'b1;
        end
    end

    // At most one open entry per block
    assert property (@(posedge clk) disable iff (!rst_n || !checking) (hit0 & (hit0 - 1'b1)) == {DEPTH{1'b0}});
    assert property (@(posedge clk) disable iff (!rst_n || !checking) (hit1 & (hit1 - 1'b1)) == {DEPTH{1'b0}});

    assign any_hit0 = |hit0;
    assign any_hit1 = |hit1;
    assign hit0_seven = |(hit0 & seven);

    // Find the lowest and the highest free entry
    wire [DEPTH-1:0] free;
    wire [DEPTH-1:0] free_low;
    wire [DEPTH-1:0] free_high;
    wire [DEPTH-1:0] below;
    wire [DEPTH-1:0] above;
    wire             any_free;
    wire             two_free;

    assign free = ~valid;
    assign below[0] = 1'b0;
    assign above[DEPTH-1] = 1'b0;

    generate
        for (i = 1; i < DEPTH; i = i + 1) begin : g_scan
            assign below[i] = below[i-1] | free[i-1];
            assign above[DEPTH-1-i] = above[DEPTH-i] | free[DEPTH-i];
        end
    endgenerate

    assign free_low = free & ~below;
    assign free_high = free & ~above;
    assign any_free = |free;
    assign two_free = |(free & ~free_low);

    // Take the pair only when every arrival could allocate
    wire accept;
    wire a1_join;
    wire need0;
    wire need1;

    assign accept = valid1 ? two_free : any_free;
    assign take = valid0 && accept;

    // A pair on one block shares an entry unless its last slot is taken by arrival 0
    assign a1_join = (any_hit1 && !(pair && hit0_seven)) || (pair && !any_hit0);
    assign need0 = !any_hit0;
    assign need1 = valid1 && !a1_join;

    // Age order
    wire [DEPTH-1:0] oldest_open;
    wire [DEPTH-1:0] oldest_done;

    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_oldest
            wire [DEPTH-1:0] older_open;
            wire [DEPTH-1:0] older_done;

            for (j = 0; j < DEPTH; j = j + 1) begin : g_column
                assign older_open[j] = open[j] && older[DEPTH*j+i];
                assign older_done[j] = done[j] && older[DEPTH*j+i];
            end

            assign oldest_open[i] = open[i] && !(|older_open);
            assign oldest_done[i] = done[i] && !(|older_done);
        end
    endgenerate

    // Close the oldest open entry to make room while an arrival waits and
    // fewer than four entries are free or closed. Closing ahead of a full
    // window keeps a pair of allocations every two cycles going, which one
    // request a cycle can drain.
    reg  [5:0] spare;
    wire       evict;
    integer    count_index;

    always @(*) begin
        spare = 6'd0;
        for (count_index = 0; count_index < DEPTH; count_index = count_index + 1) begin
            spare = spare + {5'd0, !open[count_index]};
        end
    end

    assign evict = valid0 && (spare < 6'd4) && (|open);

    reg evict_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            evict_q <= 1'b0;
        end else begin
            evict_q <= evict;
        end
    end

    assign evt_evict = evict_q;

    // Hand the oldest closed entry to the request stage
    wire             pick;
    wire [DEPTH-1:0] clear;
    reg  [41:0]      pick_block_mux;
    reg  [7:0]       pick_used_mux;
    reg  [95:0]      pick_slots_mux;
    integer          n;

    assign pick_valid = |done;
    assign pick = pick_valid && pick_ready;
    assign clear = oldest_done & {DEPTH{pick}};

    always @(*) begin
        pick_block_mux = 42'd0;
        pick_used_mux = 8'd0;
        pick_slots_mux = 96'd0;
        for (n = 0; n < DEPTH; n = n + 1) begin
            pick_block_mux = pick_block_mux | (block[42*n +: 42] & {42{oldest_done[n]}});
            pick_used_mux = pick_used_mux | (used[n] & {8{oldest_done[n]}});
            pick_slots_mux = pick_slots_mux | (slots[96*n +: 96] & {96{oldest_done[n]}});
        end
    end

    assign pick_block = pick_block_mux;
    assign pick_used = pick_used_mux;
    assign pick_slots = pick_slots_mux;

    // A block-end mark also closes every other open entry that holds a lone
    // element, so that the last element of an indexed operation is not
    // requested ahead of the lone elements before it, which would delay a
    // row of the reorder buffer by a cycle. Entries that several elements
    // joined keep their merge reach.
    wire end_taken;

    assign end_taken = take && ((valid0 && arr_end[0]) || (valid1 && arr_end[1]));

    // Entry updates
    wire [DEPTH-1:0] new0;
    wire [DEPTH-1:0] new1;
    wire [DEPTH-1:0] created;

    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
            wire       write0;
            wire       write1;
            wire [7:0] next_slot;
            wire [7:0] write_slot0;
            wire [7:0] write_slot1;
            wire       full;
            wire       ends;
            wire       expired;
            wire       close;
            wire       entry_clk;
            reg [41:0] entry_block;
            reg [95:0] entry_slots;

            // Allocate arrival 0 in the lowest free entry and arrival 1 in the highest
            assign new0[i] = take && need0 && free_low[i];
            assign new1[i] = take && need1 && free_high[i];
            assign created[i] = new0[i] || new1[i];

            // A free entry has no used slots, so a new entry fills from slot 0 like a join
            assign write0 = (take && hit0[i]) || new0[i];
            assign write1 = (take && hit1[i] && !(pair && hit0_seven)) || (take && pair && !any_hit0 && free_low[i]) || new1[i];

            assign next_slot = ~used[i] & {used[i][6:0], 1'b1};
            assign write_slot0 = next_slot & {8{write0}};
            assign write_slot1 = (write0 ? {next_slot[6:0], 1'b0} : next_slot) & {8{write1}};

            assign full = (write0 && write1) ? used[i][5] : ((write0 || write1) && used[i][6]);
            assign ends = (write0 && arr_end[0]) || (write1 && arr_end[1]);
            assign expired = open[i] && (age[i] >= reach_limit);
            assign close = full || ends || expired || (evict && oldest_open[i]) || (created[i] && merge_off) || (end_taken && open[i] && !used[i][1] && !write0 && !write1);

            always @(posedge clk) begin
                if (!rst_n) begin
                    valid[i] <= 1'b0;
                end else if (clear[i]) begin
                    valid[i] <= 1'b0;
                end else if (created[i]) begin
                    valid[i] <= 1'b1;
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    closed[i] <= 1'b0;
                end else if (clear[i]) begin
                    closed[i] <= 1'b0;
                end else if (close) begin
                    closed[i] <= 1'b1;
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    used[i] <= 8'd0;
                end else if (clear[i]) begin
                    used[i] <= 8'd0;
                end else if (write0 && write1) begin
                    used[i] <= {used[i][5:0], 2'b11};
                end else if (write0 || write1) begin
                    used[i] <= {used[i][6:0], 1'b1};
                end
            end

            always @(posedge clk) begin
                if (created[i]) begin
                    age[i] <= 6'd0;
                end else if (age[i] != 6'd63) begin
                    age[i] <= age[i] + 6'd1;
                end
            end

            // Gate the address and slot registers of the entry
            gcu_icg u_entry_gate (
                .clk     (clk),
                .en      (write0 || write1),
                .test_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (new0[i]) begin
                    entry_block <= block0;
                end else if (new1[i]) begin
                    entry_block <= block1;
                end
            end

            assign block[42*i +: 42] = entry_block;
            assign slots[96*i +: 96] = entry_slots;

            for (j = 0; j < 8; j = j + 1) begin : g_slot
                always @(posedge entry_clk) begin
                    if (write_slot1[j]) begin
                        entry_slots[12*j +: 12] <= element1;
                    end else if (write_slot0[j]) begin
                        entry_slots[12*j +: 12] <= element0;
                    end
                end
            end

            // Mark every other entry older than a new one; arrival 0 is older than arrival 1
            for (j = 0; j < DEPTH; j = j + 1) begin : g_order
                if (i == j) begin : g_self
                    assign older[DEPTH*i+j] = 1'b0;
                end else begin : g_other
                    reg prior;

                    always @(posedge clk) begin
                        if (created[j] && !created[i]) begin
                            prior <= 1'b1;
                        end else if (new0[i] && new1[j]) begin
                            prior <= 1'b1;
                        end else if (created[i]) begin
                            prior <= 1'b0;
                        end
                    end

                    assign older[DEPTH*i+j] = prior;
                end
            end

            // Never more than eight slots in an entry
            assert property (@(posedge clk) disable iff (!rst_n || !checking) !((write0 || write1) && used[i][7]));
            assert property (@(posedge clk) disable iff (!rst_n || !checking) !(write0 && write1 && used[i][6]));
        end
    endgenerate

endmodule
