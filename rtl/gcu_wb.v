// In-order writeback

module gcu_wb (
    input              clk,
    input              reset,
    input              scan_en,
    input              head_complete,
    input      [7:0]   head_mask,
    output reg [6:0]   head_ptr,
    output             bank_ren,
    output     [5:0]   bank_raddr,
    input      [511:0] bank_rdata,
    output             free_valid,
    output     [5:0]   free_row,
    output reg         wb_valid,
    output reg [7:0]   wb_mask,
    output reg [511:0] wb_data
);

    wire         read;
    reg          read_done;
    reg  [7:0]   read_mask;
    reg  [511:0] masked_data;
    wire         gclk;
    integer      lane;

    // Read the head row once complete and free it at the same edge
    assign read = head_complete & ~reset;
    assign bank_ren = read;
    assign bank_raddr = head_ptr[5:0];
    assign free_valid = read;
    assign free_row = head_ptr[5:0];

    always @(posedge clk) begin
        if (reset) begin
            head_ptr <= 7'd0;
            read_done <= 1'b0;
            wb_valid <= 1'b0;
            wb_mask <= 8'd0;
        end else begin
            head_ptr <= head_ptr + {6'd0, read};
            read_done <= read;
            wb_valid <= read_done;
            wb_mask <= read_done ? read_mask : 8'd0;
        end
    end

    always @(posedge clk) begin
        if (read) begin
            read_mask <= head_mask;
        end
    end

    // Zero the lanes outside the mask
    always @(*) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            masked_data[64*lane +: 64] = read_mask[lane] ? bank_rdata[64*lane +: 64] : 64'd0;
        end
    end

    gcu_icg u_icg (
        .clk     (clk),
        .en      (read_done),
        .test_en (scan_en),
        .gclk    (gclk)
    );

    always @(posedge gclk) begin
        wb_data <= masked_data;
    end

endmodule
