// GCU top level

module gcu (
    input          core_clk,
    input          core_rst_n,
    input          ring_clk,
    input          ring_rst_n,
    input          scan_en,
    // Chains 16 to 19 are stitched in the layout
    /* verilator lint_off UNUSEDSIGNAL */
    input  [19:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [19:0]  scan_out,
    input          op_valid,
    output         op_ready,
    input  [95:0]  op_data,
    input          idx_valid,
    output         idx_ready,
    input  [511:0] idx_data,
    output         wb_valid,
    output [7:0]   wb_mask,
    output [511:0] wb_data,
    output         ch0_req_valid,
    input          ch0_req_ready,
    output [47:0]  ch0_req_addr,
    output [15:0]  ch0_req_mask,
    output [5:0]   ch0_req_id,
    input          ch0_rsp_valid,
    input  [5:0]   ch0_rsp_id,
    input  [511:0] ch0_rsp_data,
    output         ch0_rsp_credit,
    output         ch1_req_valid,
    input          ch1_req_ready,
    output [47:0]  ch1_req_addr,
    output [15:0]  ch1_req_mask,
    output [5:0]   ch1_req_id,
    input          ch1_rsp_valid,
    input  [5:0]   ch1_rsp_id,
    input  [511:0] ch1_rsp_data,
    output         ch1_rsp_credit,
    output         ch2_req_valid,
    input          ch2_req_ready,
    output [47:0]  ch2_req_addr,
    output [15:0]  ch2_req_mask,
    output [5:0]   ch2_req_id,
    input          ch2_rsp_valid,
    input  [5:0]   ch2_rsp_id,
    input  [511:0] ch2_rsp_data,
    output         ch2_rsp_credit,
    output         ch3_req_valid,
    input          ch3_req_ready,
    output [47:0]  ch3_req_addr,
    output [15:0]  ch3_req_mask,
    output [5:0]   ch3_req_id,
    input          ch3_rsp_valid,
    input  [5:0]   ch3_rsp_id,
    input  [511:0] ch3_rsp_data,
    output         ch3_rsp_credit,
    input          ring_in_valid,
    input  [7:0]   ring_in_data,
    output         ring_out_valid,
    output [7:0]   ring_out_data
);

    // Resets
    wire         core_reset;
    wire [3:0]   chan_rst_n;
    wire         ring_reset;

    // Ingress to generator
    wire         op_head_valid;
    wire [84:0]  op_head;
    wire         op_pop;
    wire         idx_head_valid;
    wire [383:0] idx_head;
    wire         idx_pop;
    wire         op_accepted;

    // Generator to steering and reorder state
    wire         row_valid;
    wire [359:0] row_addr;
    wire [7:0]   row_lanes;
    wire [7:0]   row_last;
    wire [5:0]   row_index;
    wire         row_strided;
    wire [41:0]  row_next;
    wire         row_take;
    wire         alloc_valid;
    wire [5:0]   alloc_row;
    wire [7:0]   alloc_mask;

    // Partition arrivals and returns, two lanes each
    wire [7:0]   arr_valid;
    wire [359:0] arr_addr;
    wire [71:0]  arr_slot;
    wire [7:0]   arr_end;
    wire [7:0]   arr_credit;
    wire [7:0]   ret_valid;
    wire [71:0]  ret_slot;
    wire [511:0] ret_data;
    wire [7:0]   ret_grant;
    wire [7:0]   ret_pri;
    wire [3:0]   evt_req;
    wire [3:0]   evt_rsp;
    wire [3:0]   evt_evict;
    wire [7:0]   refused;

    // Reorder banks and writeback
    wire [7:0]   bank_wen;
    wire [47:0]  bank_waddr;
    wire [511:0] bank_wdata;
    wire         bank_ren;
    wire [5:0]   bank_raddr;
    wire [511:0] bank_rdata;
    wire [6:0]   head_ptr;
    wire         head_complete;
    wire [7:0]   head_mask;
    wire         free_valid;
    wire [5:0]   free_row;

    // Register ring
    wire         cfg_toggle;
    wire [6:0]   cfg_data;
    wire         cfg_ack;
    wire         snap_toggle;
    wire         snap_ack;
    wire [191:0] snapshot;
    wire [5:0]   cfg_reach;
    wire         cfg_merge_off;

    assign scan_out[19:16] = 4'd0;

    gcu_reset u_reset (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .core_reset (core_reset),
        .chan_rst_n (chan_rst_n)
    );

    gcu_ingress u_ingress (
        .clk            (core_clk),
        .reset          (core_reset),
        .scan_en        (scan_en),
        .op_valid       (op_valid),
        .op_ready       (op_ready),
        .op_data        (op_data),
        .idx_valid      (idx_valid),
        .idx_ready      (idx_ready),
        .idx_data       (idx_data),
        .op_head_valid  (op_head_valid),
        .op_head        (op_head),
        .op_pop         (op_pop),
        .idx_head_valid (idx_head_valid),
        .idx_head       (idx_head),
        .idx_pop        (idx_pop),
        .op_accepted    (op_accepted)
    );

    gcu_agen u_agen (
        .clk         (core_clk),
        .reset       (core_reset),
        .op_valid    (op_head_valid),
        .op_head     (op_head),
        .op_pop      (op_pop),
        .idx_valid   (idx_head_valid),
        .idx_head    (idx_head),
        .idx_pop     (idx_pop),
        .head_ptr    (head_ptr),
        .row_take    (row_take),
        .row_valid   (row_valid),
        .row_addr    (row_addr),
        .row_lanes   (row_lanes),
        .row_last    (row_last),
        .row_index   (row_index),
        .row_strided (row_strided),
        .row_next    (row_next),
        .alloc_valid (alloc_valid),
        .alloc_row   (alloc_row),
        .alloc_mask  (alloc_mask)
    );

    gcu_steer u_steer (
        .clk         (core_clk),
        .reset       (core_reset),
        .scan_en     (scan_en),
        .row_valid   (row_valid),
        .row_addr    (row_addr),
        .row_lanes   (row_lanes),
        .row_last    (row_last),
        .row_index   (row_index),
        .row_strided (row_strided),
        .row_next    (row_next),
        .row_take    (row_take),
        .arr_valid   (arr_valid),
        .arr_addr    (arr_addr),
        .arr_slot    (arr_slot),
        .arr_end     (arr_end),
        .arr_credit  (arr_credit)
    );

    gcu_chan u_chan0 (
        .core_clk      (core_clk),
        .core_rst_n    (chan_rst_n[0]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[3:0]),
        .scan_out      (scan_out[3:0]),
        .arr_valid     (arr_valid[1:0]),
        .arr_addr      (arr_addr[89:0]),
        .arr_slot      (arr_slot[17:0]),
        .arr_end       (arr_end[1:0]),
        .arr_credit    (arr_credit[1:0]),
        .ret_valid     (ret_valid[1:0]),
        .ret_slot      (ret_slot[17:0]),
        .ret_data      (ret_data[127:0]),
        .ret_grant     (ret_grant[1:0]),
        .ret_pri       (ret_pri[1:0]),
        .cfg_reach     (cfg_reach),
        .cfg_merge_off (cfg_merge_off),
        .evt_req       (evt_req[0]),
        .evt_rsp       (evt_rsp[0]),
        .evt_evict     (evt_evict[0]),
        .req_valid     (ch0_req_valid),
        .req_ready     (ch0_req_ready),
        .req_addr      (ch0_req_addr),
        .req_mask      (ch0_req_mask),
        .req_id        (ch0_req_id),
        .rsp_valid     (ch0_rsp_valid),
        .rsp_id        (ch0_rsp_id),
        .rsp_data      (ch0_rsp_data),
        .rsp_credit    (ch0_rsp_credit)
    );

    gcu_chan u_chan1 (
        .core_clk      (core_clk),
        .core_rst_n    (chan_rst_n[1]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[7:4]),
        .scan_out      (scan_out[7:4]),
        .arr_valid     (arr_valid[3:2]),
        .arr_addr      (arr_addr[179:90]),
        .arr_slot      (arr_slot[35:18]),
        .arr_end       (arr_end[3:2]),
        .arr_credit    (arr_credit[3:2]),
        .ret_valid     (ret_valid[3:2]),
        .ret_slot      (ret_slot[35:18]),
        .ret_data      (ret_data[255:128]),
        .ret_grant     (ret_grant[3:2]),
        .ret_pri       (ret_pri[3:2]),
        .cfg_reach     (cfg_reach),
        .cfg_merge_off (cfg_merge_off),
        .evt_req       (evt_req[1]),
        .evt_rsp       (evt_rsp[1]),
        .evt_evict     (evt_evict[1]),
        .req_valid     (ch1_req_valid),
        .req_ready     (ch1_req_ready),
        .req_addr      (ch1_req_addr),
        .req_mask      (ch1_req_mask),
        .req_id        (ch1_req_id),
        .rsp_valid     (ch1_rsp_valid),
        .rsp_id        (ch1_rsp_id),
        .rsp_data      (ch1_rsp_data),
        .rsp_credit    (ch1_rsp_credit)
    );

    gcu_chan u_chan2 (
        .core_clk      (core_clk),
        .core_rst_n    (chan_rst_n[2]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[11:8]),
        .scan_out      (scan_out[11:8]),
        .arr_valid     (arr_valid[5:4]),
        .arr_addr      (arr_addr[269:180]),
        .arr_slot      (arr_slot[53:36]),
        .arr_end       (arr_end[5:4]),
        .arr_credit    (arr_credit[5:4]),
        .ret_valid     (ret_valid[5:4]),
        .ret_slot      (ret_slot[53:36]),
        .ret_data      (ret_data[383:256]),
        .ret_grant     (ret_grant[5:4]),
        .ret_pri       (ret_pri[5:4]),
        .cfg_reach     (cfg_reach),
        .cfg_merge_off (cfg_merge_off),
        .evt_req       (evt_req[2]),
        .evt_rsp       (evt_rsp[2]),
        .evt_evict     (evt_evict[2]),
        .req_valid     (ch2_req_valid),
        .req_ready     (ch2_req_ready),
        .req_addr      (ch2_req_addr),
        .req_mask      (ch2_req_mask),
        .req_id        (ch2_req_id),
        .rsp_valid     (ch2_rsp_valid),
        .rsp_id        (ch2_rsp_id),
        .rsp_data      (ch2_rsp_data),
        .rsp_credit    (ch2_rsp_credit)
    );

    gcu_chan u_chan3 (
        .core_clk      (core_clk),
        .core_rst_n    (chan_rst_n[3]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[15:12]),
        .scan_out      (scan_out[15:12]),
        .arr_valid     (arr_valid[7:6]),
        .arr_addr      (arr_addr[359:270]),
        .arr_slot      (arr_slot[71:54]),
        .arr_end       (arr_end[7:6]),
        .arr_credit    (arr_credit[7:6]),
        .ret_valid     (ret_valid[7:6]),
        .ret_slot      (ret_slot[71:54]),
        .ret_data      (ret_data[511:384]),
        .ret_grant     (ret_grant[7:6]),
        .ret_pri       (ret_pri[7:6]),
        .cfg_reach     (cfg_reach),
        .cfg_merge_off (cfg_merge_off),
        .evt_req       (evt_req[3]),
        .evt_rsp       (evt_rsp[3]),
        .evt_evict     (evt_evict[3]),
        .req_valid     (ch3_req_valid),
        .req_ready     (ch3_req_ready),
        .req_addr      (ch3_req_addr),
        .req_mask      (ch3_req_mask),
        .req_id        (ch3_req_id),
        .rsp_valid     (ch3_rsp_valid),
        .rsp_id        (ch3_rsp_id),
        .rsp_data      (ch3_rsp_data),
        .rsp_credit    (ch3_rsp_credit)
    );

    gcu_rob u_rob (
        .clk           (core_clk),
        .reset         (core_reset),
        .scan_en       (scan_en),
        .ret_valid     (ret_valid),
        .ret_slot      (ret_slot),
        .ret_data      (ret_data),
        .ret_grant     (ret_grant),
        .ret_pri       (ret_pri),
        .bank_wen      (bank_wen),
        .bank_waddr    (bank_waddr),
        .bank_wdata    (bank_wdata),
        .alloc_valid   (alloc_valid),
        .alloc_row     (alloc_row),
        .alloc_mask    (alloc_mask),
        .free_valid    (free_valid),
        .free_row      (free_row),
        .head_row      (head_ptr[5:0]),
        .head_complete (head_complete),
        .head_mask     (head_mask),
        .refused       (refused)
    );

    gcu_rf64x64 u_bank0 (
        .clk   (core_clk),
        .ren   (bank_ren),
        .raddr (bank_raddr),
        .rdata (bank_rdata[63:0]),
        .wen   (bank_wen[0]),
        .waddr (bank_waddr[5:0]),
        .wdata (bank_wdata[63:0])
    );

    gcu_rf64x64 u_bank1 (
        .clk   (core_clk),
        .ren   (bank_ren),
        .raddr (bank_raddr),
        .rdata (bank_rdata[127:64]),
        .wen   (bank_wen[1]),
        .waddr (bank_waddr[11:6]),
        .wdata (bank_wdata[127:64])
    );

    gcu_rf64x64 u_bank2 (
        .clk   (core_clk),
        .ren   (bank_ren),
        .raddr (bank_raddr),
        .rdata (bank_rdata[191:128]),
        .wen   (bank_wen[2]),
        .waddr (bank_waddr[17:12]),
        .wdata (bank_wdata[191:128])
    );

    gcu_rf64x64 u_bank3 (
        .clk   (core_clk),
        .ren   (bank_ren),
        .raddr (bank_raddr),
        .rdata (bank_rdata[255:192]),
        .wen   (bank_wen[3]),
        .waddr (bank_waddr[23:18]),
        .wdata (bank_wdata[255:192])
    );

    gcu_rf64x64 u_bank4 (
        .clk   (core_clk),
        .ren   (bank_ren),
        .raddr (bank_raddr),
        .rdata (bank_rdata[319:256]),
        .wen   (bank_wen[4]),
        .waddr (bank_waddr[29:24]),
        .wdata (bank_wdata[319:256])
    );

    gcu_rf64x64 u_bank5 (
        .clk   (core_clk),
        .ren   (bank_ren),
        .raddr (bank_raddr),
        .rdata (bank_rdata[383:320]),
        .wen   (bank_wen[5]),
        .waddr (bank_waddr[35:30]),
        .wdata (bank_wdata[383:320])
    );

    gcu_rf64x64 u_bank6 (
        .clk   (core_clk),
        .ren   (bank_ren),
        .raddr (bank_raddr),
        .rdata (bank_rdata[447:384]),
        .wen   (bank_wen[6]),
        .waddr (bank_waddr[41:36]),
        .wdata (bank_wdata[447:384])
    );

    gcu_rf64x64 u_bank7 (
        .clk   (core_clk),
        .ren   (bank_ren),
        .raddr (bank_raddr),
        .rdata (bank_rdata[511:448]),
        .wen   (bank_wen[7]),
        .waddr (bank_waddr[47:42]),
        .wdata (bank_wdata[511:448])
    );

    // Reorder-bank access check
    // The banks give no result for a read and a write of one row in one
    // cycle. The flag holds the check off until the first edge in reset,
    // because a random start state may show any pattern before it.
    reg bank_checking = 1'b0;

    always @(posedge core_clk) begin
        if (core_reset) begin
            bank_checking <= 1'b1;
        end
    end

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank_check
            assert property (@(posedge core_clk) disable iff (core_reset || !bank_checking) !(bank_ren && bank_wen[bank] && bank_raddr == bank_waddr[6*bank +: 6]));
        end
    endgenerate

    gcu_wb u_wb (
        .clk           (core_clk),
        .reset         (core_reset),
        .scan_en       (scan_en),
        .head_complete (head_complete),
        .head_mask     (head_mask),
        .head_ptr      (head_ptr),
        .bank_ren      (bank_ren),
        .bank_raddr    (bank_raddr),
        .bank_rdata    (bank_rdata),
        .free_valid    (free_valid),
        .free_row      (free_row),
        .wb_valid      (wb_valid),
        .wb_mask       (wb_mask),
        .wb_data       (wb_data)
    );

    gcu_ring_core u_ring_core (
        .clk           (core_clk),
        .reset         (core_reset),
        .op_accepted   (op_accepted),
        .wb_mask       (wb_mask),
        .refused       (refused),
        .evt_req       (evt_req),
        .evt_rsp       (evt_rsp),
        .evt_evict     (evt_evict),
        .cfg_toggle    (cfg_toggle),
        .cfg_data      (cfg_data),
        .snap_toggle   (snap_toggle),
        .ring_reset    (ring_reset),
        .cfg_ack       (cfg_ack),
        .snap_ack      (snap_ack),
        .cfg_reach     (cfg_reach),
        .cfg_merge_off (cfg_merge_off),
        .snapshot      (snapshot)
    );

    gcu_ring u_ring (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .core_reset     (core_reset),
        .cfg_ack        (cfg_ack),
        .snap_ack       (snap_ack),
        .snapshot       (snapshot),
        .cfg_toggle     (cfg_toggle),
        .cfg_data       (cfg_data),
        .snap_toggle    (snap_toggle),
        .ring_reset     (ring_reset)
    );

endmodule
