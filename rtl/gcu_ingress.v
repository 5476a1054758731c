// Op and index ingress

module gcu_ingress (
    input          clk,
    input          reset,
    input          scan_en,
    input          op_valid,
    output         op_ready,
    // Bits 2:0 of base and stride, and the reserved bits, are not kept
    /* verilator lint_off UNUSEDSIGNAL */
    input  [95:0]  op_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input          idx_valid,
    output         idx_ready,
    // Index bits 63:48 fall outside the 48-bit address
    /* verilator lint_off UNUSEDSIGNAL */
    input  [511:0] idx_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output         op_head_valid,
    output [84:0]  op_head,
    input          op_pop,
    output         idx_head_valid,
    output [383:0] idx_head,
    input          idx_pop,
    output reg     op_accepted
);

    wire [84:0]  op_fields;
    wire [383:0] idx_fields;
    genvar       lane;

    // Keep base and stride from bit 3 up, count, scale and kind
    assign op_fields[44:0] = op_data[47:3];
    assign op_fields[73:45] = op_data[79:51];
    assign op_fields[81:74] = op_data[87:80];
    assign op_fields[83:82] = op_data[89:88];
    assign op_fields[84] = op_data[90];

    gcu_fifo2 #(
        .WIDTH (85)
    ) u_op_queue (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .in_valid  (op_valid),
        .in_ready  (op_ready),
        .in_data   (op_fields),
        .out_valid (op_head_valid),
        .out_data  (op_head),
        .out_pop   (op_pop)
    );

    // Keep the low 48 bits of each index
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : gen_index
            assign idx_fields[48*lane +: 48] = idx_data[64*lane +: 48];
        end
    endgenerate

    gcu_fifo2 #(
        .WIDTH (384)
    ) u_idx_queue (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .in_valid  (idx_valid),
        .in_ready  (idx_ready),
        .in_data   (idx_fields),
        .out_valid (idx_head_valid),
        .out_data  (idx_head),
        .out_pop   (idx_pop)
    );

    // Count accepted operations
    always @(posedge clk) begin
        if (reset) begin
            op_accepted <= 1'b0;
        end else begin
            op_accepted <= op_valid & op_ready;
        end
    end

endmodule
