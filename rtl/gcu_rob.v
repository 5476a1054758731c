// Reorder-bank arbiter and row state

module gcu_rob (
    input              clk,
    input              reset,
    input              scan_en,
    input      [7:0]   ret_valid,
    input      [71:0]  ret_slot,
    input      [511:0] ret_data,
    output reg [7:0]   ret_grant,
    output reg [7:0]   ret_pri,
    output reg [7:0]   bank_wen,
    output reg [47:0]  bank_waddr,
    output reg [511:0] bank_wdata,
    input              alloc_valid,
    input      [5:0]   alloc_row,
    input      [7:0]   alloc_mask,
    input              free_valid,
    input      [5:0]   free_row,
    input      [5:0]   head_row,
    output             head_complete,
    output     [7:0]   head_mask,
    output reg [7:0]   refused
);

    reg  [1:0]    rotation;
    reg  [31:0]   request;
    reg  [31:0]   grant;
    reg  [7:0]    lane_grant;
    reg  [7:0]    bank_grant;
    reg  [47:0]   write_row;
    reg  [511:0]  write_data;
    reg  [15:0]   owner;
    reg  [3:0]    start;
    reg  [3:0]    asking;
    integer       bank;
    integer       chan;
    integer       row_number;
    wire [1023:0] row_state;
    reg  [15:0]   head_state;
    genvar        row;

    // Pair (n + rotation) belongs to partition n, and ret_pri names it two cycles
    // ahead. The owner of each pair is kept one-hot beside the rotation.
    always @(posedge clk) begin
        if (reset) begin
            rotation <= 2'd0;
            ret_pri <= {2'd1, 2'd0, 2'd3, 2'd2};
            owner <= 16'h8421;
        end else begin
            rotation <= rotation + 2'd1;
            ret_pri <= {rotation + 2'd2, rotation + 2'd1, rotation, rotation + 2'd3};
            owner <= {owner[12], owner[15:13], owner[8], owner[11:9], owner[4], owner[7:5], owner[0], owner[3:1]};
        end
    end

    // Requests per bank: lane 0 of each partition for even banks, lane 1 for odd
    always @(*) begin
        for (bank = 0; bank < 8; bank = bank + 1) begin
            for (chan = 0; chan < 4; chan = chan + 1) begin
                request[4*bank + chan] = ret_valid[2*chan + bank%2]
                                       & (ret_slot[18*chan + 9*(bank%2) + 1 +: 2] == bank[2:1]);
            end
        end
    end

    // Priority partition of the pair first, then the others in rotating order
    always @(*) begin
        for (bank = 0; bank < 8; bank = bank + 1) begin
            start = owner[4*(bank/2) +: 4];
            asking = request[4*bank +: 4];
            for (chan = 0; chan < 4; chan = chan + 1) begin
                grant[4*bank + chan] = asking[chan]
                                     & (start[chan]
                                        | (start[(chan + 3) % 4] & ~asking[(chan + 3) % 4])
                                        | (start[(chan + 2) % 4] & ~asking[(chan + 2) % 4] & ~asking[(chan + 3) % 4])
                                        | (start[(chan + 1) % 4] & ~asking[(chan + 1) % 4] & ~asking[(chan + 2) % 4] & ~asking[(chan + 3) % 4]));
            end
        end
    end

    // Return crossbar
    always @(*) begin
        lane_grant = 8'd0;
        bank_grant = 8'd0;
        write_row = 48'd0;
        write_data = 512'd0;
        for (bank = 0; bank < 8; bank = bank + 1) begin
            for (chan = 0; chan < 4; chan = chan + 1) begin
                if (grant[4*bank + chan]) begin
                    lane_grant[2*chan + bank%2] = 1'b1;
                    bank_grant[bank] = 1'b1;
                    write_row[6*bank +: 6] = write_row[6*bank +: 6] | ret_slot[18*chan + 9*(bank%2) + 3 +: 6];
                    write_data[64*bank +: 64] = write_data[64*bank +: 64] | ret_data[128*chan + 64*(bank%2) +: 64];
                end
            end
        end
    end

    // Grants and bank writes leave from flops
    always @(posedge clk) begin
        if (reset) begin
            ret_grant <= 8'd0;
            refused <= 8'd0;
            bank_wen <= 8'd0;
        end else begin
            ret_grant <= lane_grant;
            refused <= ret_valid & ~lane_grant;
            bank_wen <= bank_grant;
        end
    end

    always @(posedge clk) begin
        bank_waddr <= write_row;
        bank_wdata <= write_data;
    end

    // Arrival bitmap and expected mask per row, set as the bank is written
    generate
        for (row = 0; row < 64; row = row + 1) begin : gen_row
            localparam [5:0] INDEX = row;

            reg  [7:0] arrived;
            reg  [7:0] expected;
            reg  [7:0] hit;
            wire       alloc_hit;
            wire       free_hit;
            wire       gclk;
            integer    source;

            always @(*) begin
                for (source = 0; source < 8; source = source + 1) begin
                    hit[source] = bank_wen[source] & (bank_waddr[6*source +: 6] == INDEX);
                end
            end

            assign alloc_hit = alloc_valid & (alloc_row == INDEX);
            assign free_hit = free_valid & (free_row == INDEX);

            gcu_icg u_icg (
                .clk     (clk),
                .en      (reset | alloc_hit | free_hit | (|hit)),
                .test_en (scan_en),
                .gclk    (gclk)
            );

            always @(posedge gclk) begin
                if (reset | free_hit) begin
                    arrived <= 8'd0;
                    expected <= 8'd0;
                end else begin
                    arrived <= arrived | hit;
                    if (alloc_hit) begin
                        expected <= alloc_mask;
                    end
                end
            end

            assign row_state[16*row +: 16] = {expected, arrived};
        end
    endgenerate

    // Head row, complete once every expected element has arrived
    always @(*) begin
        head_state = 16'd0;
        for (row_number = 0; row_number < 64; row_number = row_number + 1) begin
            if (head_row == row_number[5:0]) begin
                head_state = head_state | row_state[16*row_number +: 16];
            end
        end
    end

    assign head_mask = head_state[15:8];
    assign head_complete = head_state[8] & (head_state[15:8] == head_state[7:0]);

endmodule
