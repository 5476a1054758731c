// Channel partition

module gcu_chan #(
    parameter WINDOW_DEPTH = 12,
    parameter RSP_DEPTH = 8
) (
    input          core_clk,
    input          core_rst_n,
    input          scan_en,
    // The scan inputs reach their flops only once the chains are stitched
    /* verilator lint_off UNUSEDSIGNAL */
    input  [3:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [3:0]   scan_out,

    input  [1:0]   arr_valid,
    input  [89:0]  arr_addr,
    input  [17:0]  arr_slot,
    input  [1:0]   arr_end,
    output [1:0]   arr_credit,

    output [1:0]   ret_valid,
    output [17:0]  ret_slot,
    output [127:0] ret_data,
    input  [1:0]   ret_grant,
    input  [1:0]   ret_pri,

    input  [5:0]   cfg_reach,
    input          cfg_merge_off,

    output         evt_req,
    output         evt_rsp,
    output         evt_evict,

    output         req_valid,
    input          req_ready,
    output [47:0]  req_addr,
    output [15:0]  req_mask,
    output [5:0]   req_id,

    input          rsp_valid,
    input  [5:0]   rsp_id,
    input  [511:0] rsp_data,
    output         rsp_credit
);

    // Register the reset once more before it fans out
    reg rst_n;

    always @(posedge core_clk) begin
        rst_n <= core_rst_n;
    end

    // The chains are stitched in the layout
    assign scan_out = 4'b0000;

    // Element queue
    wire        take;
    wire [1:0]  head_valid;
    wire [89:0] head_addr;
    wire [17:0] head_slot;
    wire [1:0]  head_end;

    chan_eq u_eq (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .arr_valid  (arr_valid),
        .arr_addr   (arr_addr),
        .arr_slot   (arr_slot),
        .arr_end    (arr_end),
        .arr_credit (arr_credit),
        .take       (take),
        .head_valid (head_valid),
        .head_addr  (head_addr),
        .head_slot  (head_slot),
        .head_end   (head_end)
    );

    // Merge window
    wire        pick_valid;
    wire        pick_ready;
    wire [41:0] pick_block;
    wire [7:0]  pick_used;
    wire [95:0] pick_slots;

    chan_window #(
        .DEPTH (WINDOW_DEPTH)
    ) u_window (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .cfg_reach     (cfg_reach),
        .cfg_merge_off (cfg_merge_off),
        .arr_valid     (head_valid),
        .arr_addr      (head_addr),
        .arr_slot      (head_slot),
        .arr_end       (head_end),
        .take          (take),
        .pick_valid    (pick_valid),
        .pick_ready    (pick_ready),
        .pick_block    (pick_block),
        .pick_used     (pick_used),
        .pick_slots    (pick_slots),
        .evt_evict     (evt_evict)
    );

    // Request stage
    wire        table_wen;
    wire [5:0]  table_waddr;
    wire [63:0] table_wdata0;
    wire [63:0] table_wdata1;
    wire        release_valid;
    wire [5:0]  release_id;

    chan_req u_req (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .pick_valid    (pick_valid),
        .pick_ready    (pick_ready),
        .pick_block    (pick_block),
        .pick_used     (pick_used),
        .pick_slots    (pick_slots),
        .table_wen     (table_wen),
        .table_waddr   (table_waddr),
        .table_wdata0  (table_wdata0),
        .table_wdata1  (table_wdata1),
        .release_valid (release_valid),
        .release_id    (release_id),
        .req_valid     (req_valid),
        .req_ready     (req_ready),
        .req_addr      (req_addr),
        .req_mask      (req_mask),
        .req_id        (req_id),
        .evt_req       (evt_req)
    );

    // Outstanding table, slots 0 to 3 and 4 to 7 of every request ID
    wire        table_ren;
    wire [5:0]  table_raddr;
    // Bits 63:52 of a table row are spare
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] table_rdata0;
    wire [63:0] table_rdata1;
    /* verilator lint_on UNUSEDSIGNAL */

    gcu_rf64x64 u_table0 (
        .clk   (core_clk),
        .ren   (table_ren),
        .raddr (table_raddr),
        .rdata (table_rdata0),
        .wen   (table_wen),
        .waddr (table_waddr),
        .wdata (table_wdata0)
    );

    gcu_rf64x64 u_table1 (
        .clk   (core_clk),
        .ren   (table_ren),
        .raddr (table_raddr),
        .rdata (table_rdata1),
        .wen   (table_wen),
        .waddr (table_waddr),
        .wdata (table_wdata1)
    );

    // Check only once a reset has acted, because the state before it is
    // random. The flag exists for the assertion alone.
    /* verilator lint_off PROCASSINIT */
    reg checking = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always @(posedge core_clk) begin
        if (!rst_n) begin
            checking <= 1'b1;
        end
    end

    // A read never meets the write of its own ID
    assert property (@(posedge core_clk) disable iff (!rst_n || !checking) !(table_ren && table_wen && table_raddr == table_waddr));

    // Response stage and return lanes
    chan_rsp #(
        .DEPTH (RSP_DEPTH)
    ) u_rsp (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .rsp_valid     (rsp_valid),
        .rsp_id        (rsp_id),
        .rsp_data      (rsp_data),
        .rsp_credit    (rsp_credit),
        .table_ren     (table_ren),
        .table_raddr   (table_raddr),
        .table_rdata0  (table_rdata0[51:0]),
        .table_rdata1  (table_rdata1[51:0]),
        .release_valid (release_valid),
        .release_id    (release_id),
        .ret_valid     (ret_valid),
        .ret_slot      (ret_slot),
        .ret_data      (ret_data),
        .ret_grant     (ret_grant),
        .ret_pri       (ret_pri),
        .evt_rsp       (evt_rsp)
    );

endmodule
