// Address generator

module gcu_agen (
    input              clk,
    input              reset,
    input              op_valid,
    input      [84:0]  op_head,
    output             op_pop,
    input              idx_valid,
    input      [383:0] idx_head,
    output             idx_pop,
    input      [6:0]   head_ptr,
    input              row_take,
    output reg         row_valid,
    output reg [359:0] row_addr,
    output reg [7:0]   row_lanes,
    output reg [7:0]   row_last,
    output reg [5:0]   row_index,
    output reg         row_strided,
    output reg [41:0]  row_next,
    output reg         alloc_valid,
    output reg [5:0]   alloc_row,
    output reg [7:0]   alloc_mask
);

    // Addresses are kept as 8-byte word numbers (address bits 47:3)
    wire [44:0]  op_base;
    wire [28:0]  op_stride;
    wire [7:0]   op_vl_m1;
    wire [1:0]   op_scale;
    wire         op_indexed;
    wire [44:0]  stride_word;
    wire [44:0]  stride_x3;
    wire [44:0]  stride_x5;
    wire [44:0]  stride_x7;

    reg          next_valid;
    reg  [44:0]  next_base;
    reg  [44:0]  next_stride;
    reg  [44:0]  next_stride_x3;
    reg  [44:0]  next_stride_x5;
    reg  [44:0]  next_stride_x7;
    reg  [7:0]   next_vl_m1;
    reg  [1:0]   next_scale;
    reg          next_indexed;

    reg          cur_valid;
    reg  [44:0]  cur_base;
    reg  [44:0]  cur_stride;
    reg  [44:0]  cur_stride_x3;
    reg  [44:0]  cur_stride_x5;
    reg  [44:0]  cur_stride_x7;
    reg  [4:0]   cur_rows_m1;
    reg  [2:0]   cur_last_lane;
    reg  [1:0]   cur_scale;
    reg          cur_indexed;
    reg  [6:0]   alloc_ptr;

    wire         last_row;
    wire         row_free;
    wire         issue;
    wire         next_take;
    wire [44:0]  step_base;
    wire [359:0] multiples;
    wire [359:0] lane_addr;
    wire [7:0]   lanes;
    wire [7:0]   last_lane;
    genvar       lane;

    // Decode the queued operation
    assign op_base = op_head[44:0];
    assign op_stride = op_head[73:45];
    assign op_vl_m1 = op_head[81:74];
    assign op_scale = op_head[83:82];
    assign op_indexed = op_head[84];
    assign stride_word = {{16{op_stride[28]}}, op_stride};
    assign stride_x3 = stride_word + {stride_word[43:0], 1'b0};
    assign stride_x5 = stride_word + {stride_word[42:0], 2'b0};
    assign stride_x7 = {stride_word[41:0], 3'b0} - stride_word;

    // Issue control
    assign last_row = (cur_rows_m1 == 5'd0);
    assign row_free = (alloc_ptr[5:0] != head_ptr[5:0]) | (alloc_ptr[6] == head_ptr[6]);
    assign issue = cur_valid & row_free & (~row_valid | row_take) & (~cur_indexed | idx_valid);
    assign next_take = next_valid & (~cur_valid | (issue & last_row));
    assign op_pop = op_valid & (~next_valid | next_take);
    assign idx_pop = issue & cur_indexed;

    // Lanes of the row and the last element of the operation
    assign lanes = last_row ? ~(8'hfe << cur_last_lane) : 8'hff;
    assign last_lane = last_row ? (8'h01 << cur_last_lane) : 8'h00;

    // Multiples of the stride for lanes 0 to 7
    assign multiples[44:0] = 45'd0;
    assign multiples[89:45] = cur_stride;
    assign multiples[134:90] = {cur_stride[43:0], 1'b0};
    assign multiples[179:135] = cur_stride_x3;
    assign multiples[224:180] = {cur_stride[42:0], 2'b0};
    assign multiples[269:225] = cur_stride_x5;
    assign multiples[314:270] = {cur_stride_x3[43:0], 1'b0};
    assign multiples[359:315] = cur_stride_x7;
    assign step_base = cur_base + {cur_stride[41:0], 3'b0};

    // One adder per lane, shared by strided and indexed operations
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : gen_lane
            wire [47:0] index;
            reg  [44:0] offset;

            assign index = idx_head[48*lane +: 48];

            always @(*) begin
                if (cur_indexed) begin
                    case (cur_scale)
                        2'd0: offset = index[47:3];
                        2'd1: offset = index[46:2];
                        2'd2: offset = index[45:1];
                        default: offset = index[44:0];
                    endcase
                end else begin
                    offset = multiples[45*lane +: 45];
                end
            end

            assign lane_addr[45*lane +: 45] = cur_base + offset;
        end
    endgenerate

    // Next operation
    always @(posedge clk) begin
        if (reset) begin
            next_valid <= 1'b0;
        end else if (op_pop) begin
            next_valid <= 1'b1;
        end else if (next_take) begin
            next_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (op_pop) begin
            next_base <= op_base;
            next_stride <= stride_word;
            next_stride_x3 <= stride_x3;
            next_stride_x5 <= stride_x5;
            next_stride_x7 <= stride_x7;
            next_vl_m1 <= op_vl_m1;
            next_scale <= op_scale;
            next_indexed <= op_indexed;
        end
    end

    // Current operation, replaced in the cycle that issues its last row
    always @(posedge clk) begin
        if (reset) begin
            cur_valid <= 1'b0;
        end else if (next_take) begin
            cur_valid <= 1'b1;
        end else if (issue & last_row) begin
            cur_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (next_take) begin
            cur_base <= next_base;
            cur_stride <= next_stride;
            cur_stride_x3 <= next_stride_x3;
            cur_stride_x5 <= next_stride_x5;
            cur_stride_x7 <= next_stride_x7;
            cur_rows_m1 <= next_vl_m1[7:3];
            cur_last_lane <= next_vl_m1[2:0];
            cur_scale <= next_scale;
            cur_indexed <= next_indexed;
        end else if (issue) begin
            cur_rows_m1 <= cur_rows_m1 - 5'd1;
            if (~cur_indexed) begin
                cur_base <= step_base;
            end
        end
    end

    // Reorder rows are allocated in order
    always @(posedge clk) begin
        if (reset) begin
            alloc_ptr <= 7'd0;
            alloc_valid <= 1'b0;
        end else begin
            alloc_ptr <= alloc_ptr + {6'd0, issue};
            alloc_valid <= issue;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            alloc_row <= alloc_ptr[5:0];
            alloc_mask <= lanes;
        end
    end

    // Row register towards steering
    always @(posedge clk) begin
        if (reset) begin
            row_valid <= 1'b0;
        end else if (issue) begin
            row_valid <= 1'b1;
        end else if (row_take) begin
            row_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            row_addr <= lane_addr;
            row_lanes <= lanes;
            row_last <= last_lane;
            row_index <= alloc_ptr[5:0];
            row_strided <= ~cur_indexed;
            row_next <= step_base[44:3];
        end
    end

endmodule
