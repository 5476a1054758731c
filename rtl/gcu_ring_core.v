// Core side of the register ring

module gcu_ring_core (
    input              clk,
    input              reset,
    input              op_accepted,
    input      [7:0]   wb_mask,
    input      [7:0]   refused,
    input      [3:0]   evt_req,
    input      [3:0]   evt_rsp,
    input      [3:0]   evt_evict,
    input              cfg_toggle,
    input      [6:0]   cfg_data,
    input              snap_toggle,
    input              ring_reset,
    output reg         cfg_ack,
    output reg         snap_ack,
    output reg [5:0]   cfg_reach,
    output reg         cfg_merge_off,
    output reg [191:0] snapshot
);

    wire         cfg_toggle_sync;
    wire         snap_toggle_sync;
    wire         ring_reset_sync;
    reg  [3:0]   req_events;
    reg  [3:0]   rsp_events;
    reg  [3:0]   evict_events;
    reg          add_ops;
    reg  [3:0]   add_elems;
    reg  [2:0]   add_reqs;
    reg  [2:0]   add_rsps;
    reg  [3:0]   add_refused;
    reg  [2:0]   add_evict;
    reg  [31:0]  count_ops;
    reg  [31:0]  count_elems;
    reg  [31:0]  count_reqs;
    reg  [31:0]  count_rsps;
    reg  [31:0]  count_refused;
    reg  [31:0]  count_evict;

    function [3:0] ones8;
        input [7:0] bits;
        integer i;
        begin
            ones8 = 4'd0;
            for (i = 0; i < 8; i = i + 1) begin
                ones8 = ones8 + {3'd0, bits[i]};
            end
        end
    endfunction

    function [2:0] ones4;
        input [3:0] bits;
        integer i;
        begin
            ones4 = 3'd0;
            for (i = 0; i < 4; i = i + 1) begin
                ones4 = ones4 + {2'd0, bits[i]};
            end
        end
    endfunction

    // Ring-domain signals
    gcu_sync #(
        .WIDTH (1)
    ) u_sync_cfg (
        .clk (clk),
        .d   (cfg_toggle),
        .q   (cfg_toggle_sync)
    );

    gcu_sync #(
        .WIDTH (1)
    ) u_sync_snap (
        .clk (clk),
        .d   (snap_toggle),
        .q   (snap_toggle_sync)
    );

    gcu_sync #(
        .WIDTH (1)
    ) u_sync_ring_reset (
        .clk (clk),
        .d   (ring_reset),
        .q   (ring_reset_sync)
    );

    // Take a new configuration while the ring is out of reset
    always @(posedge clk) begin
        if (reset) begin
            cfg_ack <= 1'b0;
            cfg_reach <= 6'd16;
            cfg_merge_off <= 1'b0;
        end else if ((cfg_toggle_sync != cfg_ack) && !ring_reset_sync) begin
            cfg_ack <= cfg_toggle_sync;
            cfg_reach <= cfg_data[5:0];
            cfg_merge_off <= cfg_data[6];
        end
    end

    // Capture partition events, then add them up
    always @(posedge clk) begin
        if (reset) begin
            req_events <= 4'd0;
            rsp_events <= 4'd0;
            evict_events <= 4'd0;
            add_ops <= 1'b0;
            add_elems <= 4'd0;
            add_reqs <= 3'd0;
            add_rsps <= 3'd0;
            add_refused <= 4'd0;
            add_evict <= 3'd0;
        end else begin
            req_events <= evt_req;
            rsp_events <= evt_rsp;
            evict_events <= evt_evict;
            add_ops <= op_accepted;
            add_elems <= ones8(wb_mask);
            add_reqs <= ones4(req_events);
            add_rsps <= ones4(rsp_events);
            add_refused <= ones8(refused);
            add_evict <= ones4(evict_events);
        end
    end

    // Event counters
    always @(posedge clk) begin
        if (reset) begin
            count_ops <= 32'd0;
            count_elems <= 32'd0;
            count_reqs <= 32'd0;
            count_rsps <= 32'd0;
            count_refused <= 32'd0;
            count_evict <= 32'd0;
        end else begin
            count_ops <= count_ops + {31'd0, add_ops};
            count_elems <= count_elems + {28'd0, add_elems};
            count_reqs <= count_reqs + {29'd0, add_reqs};
            count_rsps <= count_rsps + {29'd0, add_rsps};
            count_refused <= count_refused + {28'd0, add_refused};
            count_evict <= count_evict + {29'd0, add_evict};
        end
    end

    // Snapshot, held for the ring until the next request
    always @(posedge clk) begin
        if (reset) begin
            snap_ack <= 1'b0;
            snapshot <= 192'd0;
        end else if ((snap_toggle_sync != snap_ack) && !ring_reset_sync) begin
            snap_ack <= snap_toggle_sync;
            snapshot <= {count_evict, count_refused, count_rsps, count_reqs, count_elems, count_ops};
        end
    end

endmodule
