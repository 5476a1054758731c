// Channel steering

module gcu_steer #(
    parameter DEPTH = 12
) (
    input          clk,
    input          reset,
    input          scan_en,
    input          row_valid,
    input  [359:0] row_addr,
    input  [7:0]   row_lanes,
    input  [7:0]   row_last,
    input  [5:0]   row_index,
    input          row_strided,
    input  [41:0]  row_next,
    output         row_take,
    output [7:0]   arr_valid,
    output [359:0] arr_addr,
    output [71:0]  arr_slot,
    output [7:0]   arr_end,
    input  [7:0]   arr_credit
);

    reg  [15:0]  lane_channel;
    reg  [7:0]   lane_end;
    reg  [41:0]  end_block;
    reg  [41:0]  next_block;
    integer      lane;

    reg          hash_valid;
    reg  [359:0] hash_addr;
    reg  [7:0]   hash_lanes;
    reg  [5:0]   hash_index;
    reg  [7:0]   hash_end;
    reg  [15:0]  hash_channel;
    wire         hash_take;

    reg  [31:0]  lane_hit;
    reg  [23:0]  lane_offset;
    reg  [15:0]  channel_share;
    reg  [2:0]   count;
    integer      channel;
    integer      earlier;

    reg          steer_valid;
    reg  [359:0] steer_addr;
    reg  [5:0]   steer_index;
    reg  [7:0]   steer_end;
    wire         steer_take;
    wire         steer_move;
    wire [3:0]   room;
    genvar       chan;

    // Channel of each element, address bits 7:6
    always @(*) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            lane_channel[2*lane +: 2] = row_addr[45*lane + 3 +: 2];
        end
    end

    // Block-end marks: the last element, and a strided element whose successor leaves the block
    always @(*) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            end_block = row_addr[45*lane + 3 +: 42];
            if (lane == 7) begin
                next_block = row_next;
            end else begin
                next_block = row_addr[45*(lane+1) + 3 +: 42];
            end
            lane_end[lane] = row_last[lane] | (row_strided & (end_block != next_block));
        end
    end

    // Hash register
    assign hash_take = ~hash_valid | steer_take;
    assign row_take = hash_take;

    always @(posedge clk) begin
        if (reset) begin
            hash_valid <= 1'b0;
        end else if (hash_take) begin
            hash_valid <= row_valid;
        end
    end

    always @(posedge clk) begin
        if (hash_take) begin
            hash_addr <= row_addr;
            hash_lanes <= row_lanes;
            hash_index <= row_index;
            hash_end <= lane_end;
            hash_channel <= lane_channel;
        end
    end

    // Place of each element among those of its channel in the row
    always @(*) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            for (channel = 0; channel < 4; channel = channel + 1) begin
                lane_hit[8*channel + lane] = hash_valid & hash_lanes[lane] & (hash_channel[2*lane +: 2] == channel[1:0]);
            end
        end
        for (lane = 0; lane < 8; lane = lane + 1) begin
            count = 3'd0;
            for (earlier = 0; earlier < lane; earlier = earlier + 1) begin
                if (hash_lanes[earlier] & (hash_channel[2*earlier +: 2] == hash_channel[2*lane +: 2])) begin
                    count = count + 3'd1;
                end
            end
            lane_offset[3*lane +: 3] = count;
        end
        for (channel = 0; channel < 4; channel = channel + 1) begin
            channel_share[4*channel +: 4] = 4'd0;
            for (lane = 0; lane < 8; lane = lane + 1) begin
                channel_share[4*channel +: 4] = channel_share[4*channel +: 4] + {3'd0, lane_hit[8*channel + lane]};
            end
        end
    end

    // Steering register, written into the buffers once every channel has room.
    // The buffers keep the row's share and entry positions beside it.
    assign steer_move = steer_valid & (&room);
    assign steer_take = ~steer_valid | (&room);

    always @(posedge clk) begin
        if (reset) begin
            steer_valid <= 1'b0;
        end else if (steer_take) begin
            steer_valid <= hash_valid;
        end
    end

    always @(posedge clk) begin
        if (steer_take) begin
            steer_addr <= hash_addr;
            steer_index <= hash_index;
            steer_end <= hash_end;
        end
    end

    // Per-channel buffers
    generate
        for (chan = 0; chan < 4; chan = chan + 1) begin : gen_channel
            gcu_steer_buffer #(
                .DEPTH (DEPTH)
            ) u_buffer (
                .clk        (clk),
                .reset      (reset),
                .scan_en    (scan_en),
                .load       (steer_take),
                .load_share (channel_share[4*chan +: 4]),
                .load_hit   (lane_hit[8*chan +: 8]),
                .load_offset(lane_offset),
                .write      (steer_move),
                .lane_addr  (steer_addr),
                .row        (steer_index),
                .lane_end   (steer_end),
                .room       (room[chan]),
                .arr_valid  (arr_valid[2*chan +: 2]),
                .arr_addr   (arr_addr[90*chan +: 90]),
                .arr_slot   (arr_slot[18*chan +: 18]),
                .arr_end    (arr_end[2*chan +: 2]),
                .arr_credit (arr_credit[2*chan +: 2])
            );
        end
    endgenerate

endmodule
