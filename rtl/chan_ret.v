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

    // Presentation state: the element shown now and the one shown last cycle
    reg  [DEPTH-1:0] shown;
    reg  [DEPTH-1:0] shown_last;
    wire [DEPTH-1:0] accepted;
    wire [DEPTH-1:0] candidate;
    wire [DEPTH-1:0] preferred;
    wire [DEPTH-1:0] lower_candidate;
    wire [DEPTH-1:0] lower_preferred;
    wire [DEPTH-1:0] select;
    wire             any_candidate;
    wire             any_preferred;

    // The grant arrives unregistered and answers last cycle's presentation
    assign accepted = shown_last & {DEPTH{grant}};

    // Never show an element two cycles in a row, nor again once accepted
    assign candidate = valid & ~shown & ~accepted;

    assign lower_candidate[0] = 1'b0;
    assign lower_preferred[0] = 1'b0;

    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_prefer
            assign preferred[e] = candidate[e] && (slots[8*e +: 2] == priority_pair);
        end

        for (e = 1; e < DEPTH; e = e + 1) begin : g_order
            assign lower_candidate[e] = lower_candidate[e-1] | candidate[e-1];
            assign lower_preferred[e] = lower_preferred[e-1] | preferred[e-1];
        end
    endgenerate

    assign any_candidate = |candidate;
    assign any_preferred = |preferred;
    assign select = any_preferred ? (preferred & ~lower_preferred) : (candidate & ~lower_candidate);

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
