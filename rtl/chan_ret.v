// Channel return lane

module chan_ret #(
    parameter DEPTH = 6,
    parameter LANE = 0
) (
    input         clk,
    input         rst_n,
    input         scan_en,

    input         in_valid,
    input  [8:1]  in_slot,
    input  [63:0] in_data,
    output        room,

    input  [1:0]  priority_pair,
    input         grant,

    output        ret_valid,
    output [8:0]  ret_slot,
    output [63:0] ret_data
);

    // Slot bit 0 is the lane, so the entries leave it out
    localparam [0:0] PARITY = LANE;

    // Buffer entries
    reg  [DEPTH-1:0]    valid;
    wire [8*DEPTH-1:0]  slots;
    wire [64*DEPTH-1:0] data;
    wire [DEPTH-1:0]    free;
    wire [DEPTH-1:0]    lower_free;
    wire [DEPTH-1:0]    write_select;

    assign free = ~valid;
    assign lower_free[0] = 1'b0;

    genvar e;
    generate
        for (e = 1; e < DEPTH; e = e + 1) begin : g_scan
            assign lower_free[e] = lower_free[e-1] | free[e-1];
        end
    endgenerate

    assign write_select = free & ~lower_free & {DEPTH{in_valid}};

    // Room for one more element beyond the one being written
    assign room = in_valid ? |(free & lower_free) : |free;

    // Age order: older[DEPTH*i+j] is set when entry i holds an older element
    // than entry j. A written entry becomes younger than every other.
    wire [DEPTH*DEPTH-1:0] older;

    genvar j;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_age
            for (j = 0; j < DEPTH; j = j + 1) begin : g_pair
                if (e == j) begin : g_self
                    assign older[DEPTH*e+j] = 1'b0;
                end else if (e < j) begin : g_kept
                    reg prior;

                    always @(posedge clk) begin
                        if (write_select[j]) begin
                            prior <= 1'b1;
                        end else if (write_select[e]) begin
                            prior <= 1'b0;
                        end
                    end

                    assign older[DEPTH*e+j] = prior;
                end else begin : g_mirror
                    assign older[DEPTH*e+j] = !older[DEPTH*j+e];
                end
            end
        end
    endgenerate

    // Presentation state: the element shown now and the one shown last cycle
    reg  [DEPTH-1:0] shown;
    reg  [DEPTH-1:0] shown_last;
    wire [DEPTH-1:0] accepted;
    wire [DEPTH-1:0] waiting;
    wire [DEPTH-1:0] refused_last;
    wire [DEPTH-1:0] select_granted;
    wire [DEPTH-1:0] select_refused;
    wire [DEPTH-1:0] select;
    wire             any_candidate;

    // The grant arrives unregistered and answers last cycle's presentation
    assign accepted = shown_last & {DEPTH{grant}};

    // Never show an element two cycles in a row, nor again once accepted.
    // Both choices are formed ahead of the grant, which only picks one.
    assign waiting = valid & ~shown & ~shown_last;
    assign refused_last = valid & ~shown & shown_last;

    // Rank the elements: the priority pair first, then its mirror (pair
    // p xor 3), then pair p xor 1, and pair p xor 2 last. Under the top's
    // rotation the owner of the mirror pair is an odd number of partitions
    // away, so two partitions that each hold nothing in their own pair swap
    // onto each other's. Pair p xor 2 is the priority pair of the partition
    // two places away, which presents it in the same cycle.
    wire [DEPTH-1:0] rank [0:3];

    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_rank
            wire [1:0] distance;

            assign distance = slots[8*e +: 2] ^ priority_pair;
            assign rank[0][e] = distance == 2'd0;
            assign rank[1][e] = distance == 2'd3;
            assign rank[2][e] = distance == 2'd1;
            assign rank[3][e] = distance == 2'd2;
        end
    endgenerate

    // Pick in the best rank that has a candidate, and in it the oldest
    // element, once as if the grant accepts and once as if it refuses
    wire [DEPTH-1:0] choice [0:1];
    wire [DEPTH-1:0] pick [0:1];

    assign choice[0] = waiting;
    assign choice[1] = waiting | refused_last;

    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : g_case
            wire [DEPTH-1:0] group;
            wire [DEPTH-1:0] oldest;

            assign group = |(choice[c] & rank[0]) ? (choice[c] & rank[0]) :
                           |(choice[c] & rank[1]) ? (choice[c] & rank[1]) :
                           |(choice[c] & rank[2]) ? (choice[c] & rank[2]) :
                           (choice[c] & rank[3]);

            for (e = 0; e < DEPTH; e = e + 1) begin : g_oldest
                wire [DEPTH-1:0] older_in_group;

                for (j = 0; j < DEPTH; j = j + 1) begin : g_other
                    assign older_in_group[j] = group[j] && older[DEPTH*j+e];
                end

                assign oldest[e] = group[e] && !(|older_in_group);
            end

            assign pick[c] = oldest;
        end
    endgenerate

    assign select_granted = pick[0];
    assign select_refused = pick[1];

    assign select = grant ? select_granted : select_refused;
    assign any_candidate = |select;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= {DEPTH{1'b0}};
        end else begin
            valid <= (valid & ~accepted) | write_select;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            shown <= {DEPTH{1'b0}};
        end else begin
            shown <= select;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            shown_last <= {DEPTH{1'b0}};
        end else begin
            shown_last <= shown;
        end
    end

    // Entry registers, each gated on its own write
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            wire        entry_clk;
            reg  [8:1]  entry_slot;
            reg  [63:0] entry_data;

            gcu_icg u_entry_gate (
                .clk     (clk),
                .en      (write_select[e]),
                .test_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_slot <= in_slot;
                entry_data <= in_data;
            end

            assign slots[8*e +: 8] = entry_slot;
            assign data[64*e +: 64] = entry_data;
        end
    endgenerate

    // Presentation registers
    reg  [8:1]  select_slot;
    reg  [63:0] select_data;
    reg         out_valid;
    reg  [8:0]  out_slot;
    reg  [63:0] out_data;
    wire        out_clk;
    integer     n;

    always @(*) begin
        select_slot = 8'd0;
        select_data = 64'd0;
        for (n = 0; n < DEPTH; n = n + 1) begin
            select_slot = select_slot | (slots[8*n +: 8] & {8{select[n]}});
            select_data = select_data | (data[64*n +: 64] & {64{select[n]}});
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= any_candidate;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            out_slot <= 9'd0;
        end else if (any_candidate) begin
            out_slot <= {select_slot, PARITY};
        end
    end

    gcu_icg u_out_gate (
        .clk     (clk),
        .en      (any_candidate),
        .test_en (scan_en),
        .gclk    (out_clk)
    );

    always @(posedge out_clk) begin
        out_data <= select_data;
    end

    assign ret_valid = out_valid;
    assign ret_slot = out_slot;
    assign ret_data = out_data;

endmodule
