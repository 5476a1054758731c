// Channel response stage and splitter

module chan_rsp #(
    parameter DEPTH = 8
) (
    input          clk,
    input          rst_n,
    input          scan_en,

    input          rsp_valid,
    input  [5:0]   rsp_id,
    input  [511:0] rsp_data,
    output         rsp_credit,

    output         table_ren,
    output [5:0]   table_raddr,
    input  [51:0]  table_rdata0,
    input  [51:0]  table_rdata1,

    output         release_valid,
    output [5:0]   release_id,

    output [1:0]   ret_valid,
    output [17:0]  ret_slot,
    output [127:0] ret_data,
    input  [1:0]   ret_grant,
    input  [1:0]   ret_pri,

    output         evt_rsp
);

    // Return buffer entries per lane: three in the presentation and grant
    // loop, one being written, one free for the next, and three more so
    // that an element can wait up to three cycles for its priority pair
    localparam RETURN_DEPTH = 8;

    // Response and priority port registers
    reg          in_valid;
    reg  [5:0]   in_id;
    reg  [511:0] in_data;
    reg  [1:0]   priority_pair;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= rsp_valid;
        end
    end

    always @(posedge clk) begin
        in_id <= rsp_id;
        in_data <= rsp_data;
        priority_pair <= ret_pri;
    end

    assign evt_rsp = in_valid;

    // Read the slot list and release the ID at the same edge. A new request
    // with this ID writes its row one cycle later at the earliest.
    assign table_ren = in_valid;
    assign table_raddr = in_id;
    assign release_valid = in_valid;
    assign release_id = in_id;

    // Response buffer pointers, one-hot, in arrival order
    reg  [DEPTH-1:0] tail;
    reg  [DEPTH-1:0] head;
    reg  [DEPTH-1:0] listing;
    reg              list_pending;
    reg  [DEPTH-1:0] occupied;
    reg  [DEPTH-1:0] listed;
    reg  [DEPTH-1:0] passed0;
    reg  [DEPTH-1:0] passed1;
    wire [DEPTH-1:0] absent0;
    wire [DEPTH-1:0] absent1;
    wire [DEPTH-1:0] write_select;
    wire [DEPTH-1:0] list_select;
    wire [DEPTH-1:0] release_select;
    wire             release_entry;

    assign write_select = tail & {DEPTH{in_valid}};
    assign list_select = listing & {DEPTH{list_pending}};

    // Free the oldest entry once both lanes have moved its elements on
    assign release_entry = |(head & occupied & passed0 & passed1);
    assign release_select = head & {DEPTH{release_entry}};

    always @(posedge clk) begin
        if (!rst_n) begin
            tail <= {{(DEPTH-1){1'b0}}, 1'b1};
        end else if (in_valid) begin
            tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            head <= {{(DEPTH-1){1'b0}}, 1'b1};
        end else if (release_entry) begin
            head <= {head[DEPTH-2:0], head[DEPTH-1]};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            list_pending <= 1'b0;
        end else begin
            list_pending <= in_valid;
        end
    end

    always @(posedge clk) begin
        listing <= tail;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            occupied <= {DEPTH{1'b0}};
        end else begin
            occupied <= (occupied & ~release_select) | write_select;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            listed <= {DEPTH{1'b0}};
        end else begin
            listed <= (listed & ~release_select) | list_select;
        end
    end

    // Entry registers, data and slot list gated apart
    wire [512*DEPTH-1:0] data;
    wire [104*DEPTH-1:0] lists;
    wire [103:0]         table_row;
    wire [1:0]           row_absent;

    assign table_row = {table_rdata1, table_rdata0};

    // Mark the lanes that have no element in the row
    genvar k;
    genvar slot;
    generate
        for (k = 0; k < 2; k = k + 1) begin : g_absent
            wire [7:0] held;
            for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
                assign held[slot] = table_row[13*slot+12] && (table_row[13*slot] == (k != 0));
            end
            assign row_absent[k] = !(|held);
        end
    endgenerate

    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            wire         data_clk;
            wire         list_clk;
            reg  [511:0] entry_data;
            reg  [103:0] entry_list;
            reg  [1:0]   entry_absent;

            gcu_icg u_data_gate (
                .clk     (clk),
                .en      (write_select[e]),
                .test_en (scan_en),
                .gclk    (data_clk)
            );

            gcu_icg u_list_gate (
                .clk     (clk),
                .en      (list_select[e]),
                .test_en (scan_en),
                .gclk    (list_clk)
            );

            always @(posedge data_clk) begin
                entry_data <= in_data;
            end

            always @(posedge list_clk) begin
                entry_list <= table_row;
                entry_absent <= row_absent;
            end

            assign data[512*e +: 512] = entry_data;
            assign lists[104*e +: 104] = entry_list;
            assign absent0[e] = entry_absent[0];
            assign absent1[e] = entry_absent[1];
        end
    endgenerate

    // Check only once a reset has acted, because the state before it is
    // random. The flag exists for the assertion alone.
    /* verilator lint_off PROCASSINIT */
    reg checking = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always @(posedge clk) begin
        if (!rst_n) begin
            checking <= 1'b1;
        end
    end

    // Response credits are free entries, so a response always finds one
    assert property (@(posedge clk) disable iff (!rst_n || !checking) !(in_valid && |(tail & occupied)));

    reg credit;

    always @(posedge clk) begin
        if (!rst_n) begin
            credit <= 1'b0;
        end else begin
            credit <= release_entry;
        end
    end

    assign rsp_credit = credit;

    // Splitter: each lane walks the entries in order and takes one of its
    // elements a cycle, even banks to lane 0 and odd banks to lane 1
    wire [DEPTH-1:0] passed [0:1];
    wire [DEPTH-1:0] absent [0:1];

    assign passed[0] = passed0;
    assign passed[1] = passed1;
    assign absent[0] = absent0;
    assign absent[1] = absent1;

    wire [DEPTH-1:0] advance_select [0:1];

    always @(posedge clk) begin
        if (!rst_n) begin
            passed0 <= {DEPTH{1'b0}};
        end else begin
            passed0 <= (passed0 & ~release_select) | advance_select[0];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            passed1 <= {DEPTH{1'b0}};
        end else begin
            passed1 <= (passed1 & ~release_select) | advance_select[1];
        end
    end

    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
            localparam [0:0] PARITY = lane;

            reg  [DEPTH-1:0] current;
            wire [DEPTH-1:0] following;
            wire             skip;
            wire [DEPTH-1:0] work;
            reg  [7:0]       taken;
            reg  [103:0]     list;
            wire             ready;
            wire [7:0]       mine;
            wire [7:0]       lower_mine;
            wire [7:0]       first;
            reg  [11:0]      element;
            wire             room;
            wire             move;
            wire             finish;
            integer          n;

            // Pass an entry that holds none of the lane's elements in the same
            // cycle and work on the next one. A one-element response of a
            // partial block would otherwise cost the other lane a cycle.
            assign following = {current[DEPTH-2:0], current[DEPTH-1]};
            assign skip = |(current & listed & ~passed[lane] & absent[lane]);
            assign work = skip ? following : current;

            // Slot list of the entry worked on
            always @(*) begin
                list = 104'd0;
                for (n = 0; n < DEPTH; n = n + 1) begin
                    list = list | (lists[104*n +: 104] & {104{work[n]}});
                end
            end

            assign ready = |(work & listed & ~passed[lane]);

            for (k = 0; k < 8; k = k + 1) begin : g_slot
                assign mine[k] = list[13*k+12] && (list[13*k] == PARITY) && !taken[k];
            end

            assign lower_mine[0] = 1'b0;

            for (k = 1; k < 8; k = k + 1) begin : g_scan
                assign lower_mine[k] = lower_mine[k-1] | mine[k-1];
            end

            // Take first the element of the pair that holds the priority when
            // it can first be presented, three cycles on. The rotation steps
            // one pair a cycle, and priority_pair names the next cycle's.
            wire [1:0] timely_pair;
            wire [7:0] timely;
            wire [7:0] lower_timely;

            assign timely_pair = priority_pair + 2'd2;

            for (k = 0; k < 8; k = k + 1) begin : g_timely
                assign timely[k] = mine[k] && (list[13*k+2 -: 2] == timely_pair);
            end

            assign lower_timely[0] = 1'b0;

            for (k = 1; k < 8; k = k + 1) begin : g_timely_scan
                assign lower_timely[k] = lower_timely[k-1] | timely[k-1];
            end

            assign first = (|timely) ? (timely & ~lower_timely) : (mine & ~lower_mine);

            always @(*) begin
                element = 12'd0;
                for (n = 0; n < 8; n = n + 1) begin
                    element = element | (list[13*n +: 12] & {12{first[n]}});
                end
            end

            // Move one element, and leave the entry with its last one
            assign move = ready && (|mine) && room;
            assign finish = ready && (!(|mine) || (move && !(|(mine & ~first))));
            assign advance_select[lane] = (current & {DEPTH{skip}}) | (work & {DEPTH{finish}});

            always @(posedge clk) begin
                if (!rst_n) begin
                    current <= {{(DEPTH-1){1'b0}}, 1'b1};
                end else if (finish) begin
                    current <= {work[DEPTH-2:0], work[DEPTH-1]};
                end else if (skip) begin
                    current <= following;
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    taken <= 8'd0;
                end else if (finish) begin
                    taken <= 8'd0;
                end else if (move) begin
                    taken <= taken | first;
                end
            end

            // Data stage: pick the element's word out of its entry
            reg              fetch_valid;
            reg  [DEPTH-1:0] fetch_entry;
            reg  [2:0]       fetch_word;
            reg  [8:1]       fetch_slot;
            reg  [511:0]     block;
            wire [63:0]      word;

            always @(posedge clk) begin
                if (!rst_n) begin
                    fetch_valid <= 1'b0;
                end else begin
                    fetch_valid <= move;
                end
            end

            always @(posedge clk) begin
                if (move) begin
                    fetch_entry <= work;
                    fetch_word <= element[11:9];
                    fetch_slot <= element[8:1];
                end
            end

            always @(*) begin
                block = 512'd0;
                for (n = 0; n < DEPTH; n = n + 1) begin
                    block = block | (data[512*n +: 512] & {512{fetch_entry[n]}});
                end
            end

            assign word = block[64*fetch_word +: 64];

            chan_ret #(
                .DEPTH (RETURN_DEPTH),
                .LANE  (lane)
            ) u_return (
                .clk           (clk),
                .rst_n         (rst_n),
                .scan_en       (scan_en),
                .in_valid      (fetch_valid),
                .in_slot       (fetch_slot),
                .in_data       (word),
                .room          (room),
                .priority_pair (priority_pair),
                .grant         (ret_grant[lane]),
                .ret_valid     (ret_valid[lane]),
                .ret_slot      (ret_slot[9*lane +: 9]),
                .ret_data      (ret_data[64*lane +: 64])
            );
        end
    endgenerate

endmodule
