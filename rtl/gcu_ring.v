// Register ring node

module gcu_ring (
    input              ring_clk,
    input              ring_rst_n,
    input              ring_in_valid,
    input      [7:0]   ring_in_data,
    output reg         ring_out_valid,
    output reg [7:0]   ring_out_data,
    input              core_reset,
    input              cfg_ack,
    input              snap_ack,
    input      [191:0] snapshot,
    output reg         cfg_toggle,
    output reg [6:0]   cfg_data,
    output reg         snap_toggle,
    output reg         ring_reset
);

    localparam [3:0]  NODE = 4'd2;
    localparam [31:0] IDENT = 32'h47435501;
    localparam [5:0]  REACH_RESET = 6'd12;

    wire        rst_n_sync;
    wire        core_reset_sync;
    wire        cfg_ack_sync;
    wire        snap_ack_sync;

    reg         in_valid;
    reg  [7:0]  in_data;
    reg         in_dropped;
    reg         reset_tail;
    reg         aligned;
    reg  [2:0]  position;
    reg         serve;
    reg         serve_write;
    reg  [7:0]  reg_addr;
    reg  [5:0]  write_reach;
    reg         write_merge_off;
    reg  [31:0] read_value;
    reg  [31:0] register_value;
    reg  [7:0]  out_byte;

    reg  [5:0]  cfg_reach;
    reg         cfg_merge_off;
    reg         cfg_pending;
    reg         snap_pending;

    wire        byte_valid;
    wire        take_byte;
    wire        header_served;
    wire        write_done;
    wire        cfg_inflight;
    wire        snap_inflight;
    wire        cfg_busy;
    wire        snap_busy;
    wire        cfg_launch;
    wire        snap_launch;
    wire        snapshot_ready;

    // Ring reset, released on ring_clk
    gcu_sync #(
        .WIDTH (1)
    ) u_sync_reset (
        .clk (ring_clk),
        .d   (ring_rst_n),
        .q   (rst_n_sync)
    );

    always @(posedge ring_clk) begin
        ring_reset <= ~rst_n_sync;
    end

    // Core-domain signals
    gcu_sync #(
        .WIDTH (1)
    ) u_sync_core_reset (
        .clk (ring_clk),
        .d   (core_reset),
        .q   (core_reset_sync)
    );

    gcu_sync #(
        .WIDTH (1)
    ) u_sync_cfg_ack (
        .clk (ring_clk),
        .d   (cfg_ack),
        .q   (cfg_ack_sync)
    );

    gcu_sync #(
        .WIDTH (1)
    ) u_sync_snap_ack (
        .clk (ring_clk),
        .d   (snap_ack),
        .q   (snap_ack_sync)
    );

    // Input bytes are sampled in reset too, so that the node knows whether the
    // byte after the reset follows an idle cycle; bytes sampled in reset are dropped.
    always @(posedge ring_clk) begin
        in_valid <= ring_in_valid;
        in_data <= ring_in_data;
        in_dropped <= ring_reset;
        reset_tail <= ring_reset;
    end

    assign byte_valid = in_valid & ~in_dropped;
    assign take_byte = byte_valid & aligned;
    assign header_served = (in_data[3:0] == NODE) & ~in_data[6];
    assign write_done = take_byte & (position == 3'd5) & serve & serve_write;

    // Packet position. Framing starts one cycle after the reset ends, so that a
    // packet is taken only if it starts at least 4 cycles after ring_rst_n rises.
    always @(posedge ring_clk) begin
        if (ring_reset | reset_tail) begin
            aligned <= 1'b0;
            position <= 3'd0;
            serve <= 1'b0;
            serve_write <= 1'b0;
        end else if (!in_valid) begin
            aligned <= 1'b1;
            position <= 3'd0;
        end else if (take_byte) begin
            position <= (position == 3'd5) ? 3'd0 : position + 3'd1;
            if (position == 3'd0) begin
                serve <= header_served;
                serve_write <= in_data[7];
            end
        end
    end

    // Register read, taken with the address byte
    assign cfg_inflight = (cfg_toggle != cfg_ack_sync);
    assign snap_inflight = (snap_toggle != snap_ack_sync);
    assign cfg_busy = cfg_pending | cfg_inflight;
    assign snap_busy = snap_pending | snap_inflight;
    assign snapshot_ready = ~snap_busy & ~core_reset_sync;

    always @(*) begin
        case (in_data)
            8'h00: register_value = IDENT;
            8'h04: register_value = {23'd0, cfg_merge_off, 2'd0, cfg_reach};
            8'h08: register_value = {29'd0, core_reset_sync, snap_busy, cfg_busy};
            8'h10: register_value = snapshot_ready ? snapshot[31:0] : 32'd0;
            8'h14: register_value = snapshot_ready ? snapshot[63:32] : 32'd0;
            8'h18: register_value = snapshot_ready ? snapshot[95:64] : 32'd0;
            8'h1c: register_value = snapshot_ready ? snapshot[127:96] : 32'd0;
            8'h20: register_value = snapshot_ready ? snapshot[159:128] : 32'd0;
            8'h24: register_value = snapshot_ready ? snapshot[191:160] : 32'd0;
            default: register_value = 32'd0;
        endcase
    end

    always @(posedge ring_clk) begin
        if (take_byte && (position == 3'd1)) begin
            reg_addr <= in_data;
            read_value <= register_value;
        end
    end

    // Keep the writable CFG bits of the data bytes
    always @(posedge ring_clk) begin
        if (take_byte && (position == 3'd2)) begin
            write_reach <= in_data[5:0];
        end
    end

    always @(posedge ring_clk) begin
        if (take_byte && (position == 3'd3)) begin
            write_merge_off <= in_data[0];
        end
    end

    // Outgoing byte: done bit on a served header, register value on read data
    always @(*) begin
        out_byte = in_data;
        if (take_byte) begin
            case (position)
                3'd0: out_byte = header_served ? (in_data | 8'h40) : in_data;
                3'd2: out_byte = (serve & ~serve_write) ? read_value[7:0] : in_data;
                3'd3: out_byte = (serve & ~serve_write) ? read_value[15:8] : in_data;
                3'd4: out_byte = (serve & ~serve_write) ? read_value[23:16] : in_data;
                3'd5: out_byte = (serve & ~serve_write) ? read_value[31:24] : in_data;
                default: out_byte = in_data;
            endcase
        end
    end

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            ring_out_valid <= 1'b0;
        end else begin
            ring_out_valid <= byte_valid;
        end
    end

    always @(posedge ring_clk) begin
        ring_out_data <= out_byte;
    end

    // CFG and SNAP writes
    always @(posedge ring_clk) begin
        if (ring_reset) begin
            cfg_reach <= REACH_RESET;
            cfg_merge_off <= 1'b0;
        end else if (write_done && (reg_addr == 8'h04)) begin
            cfg_reach <= write_reach;
            cfg_merge_off <= write_merge_off;
        end
    end

    // Both handshakes wait while the core is in reset. A core reset sends CFG
    // again, because it returns the core copy to its reset value.
    assign cfg_launch = cfg_pending & ~cfg_inflight & ~core_reset_sync;
    assign snap_launch = snap_pending & ~snap_inflight & ~core_reset_sync;

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            cfg_pending <= 1'b1;
            cfg_toggle <= 1'b0;
            cfg_data <= {1'b0, REACH_RESET};
        end else begin
            if (cfg_launch) begin
                cfg_toggle <= ~cfg_toggle;
                cfg_data <= {cfg_merge_off, cfg_reach};
            end
            if ((write_done && (reg_addr == 8'h04)) || core_reset_sync) begin
                cfg_pending <= 1'b1;
            end else if (cfg_launch) begin
                cfg_pending <= 1'b0;
            end
        end
    end

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            snap_pending <= 1'b0;
            snap_toggle <= 1'b0;
        end else begin
            if (snap_launch) begin
                snap_toggle <= ~snap_toggle;
            end
            if (write_done && (reg_addr == 8'h0c)) begin
                snap_pending <= 1'b1;
            end else if (snap_launch) begin
                snap_pending <= 1'b0;
            end
        end
    end

endmodule
