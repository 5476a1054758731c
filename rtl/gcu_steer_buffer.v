// Steering buffer of one channel

module gcu_steer_buffer #(
    parameter DEPTH = 12
) (
    input              clk,
    input              reset,
    input              scan_en,
    input              load,
    input      [3:0]   load_share,
    input      [7:0]   load_hit,
    input      [23:0]  load_offset,
    input              write,
    input      [359:0] lane_addr,
    input      [5:0]   row,
    input      [7:0]   lane_end,
    output             room,
    output reg [1:0]   arr_valid,
    output reg [89:0]  arr_addr,
    output reg [17:0]  arr_slot,
    output reg [1:0]   arr_end,
    input      [1:0]   arr_credit
);

    // An entry holds address bits 47:3, the slot and the block-end mark
    localparam WORD = 55;
    localparam [4:0] DEPTH_COUNT = DEPTH[4:0];

    reg  [DEPTH-1:0]      head;
    reg  [DEPTH-1:0]      tail;
    reg  [4:0]            count;
    reg                   turn;
    reg  [7:0]            credit0;
    reg  [7:0]            credit1;
    reg  [1:0]            credit_return;
    wire [WORD*DEPTH-1:0] entries;
    wire [WORD*8-1:0]     lane_word;
    reg  [3:0]            share;
    reg  [8*DEPTH-1:0]    position;
    wire [DEPTH-1:0]      write_tail;
    wire [7:0]            credit_turn;
    wire [7:0]            credit_other;
    wire                  send_first;
    wire                  send_second;
    wire [1:0]            pops;
    wire                  lane0_send;
    wire                  lane1_send;
    wire [DEPTH-1:0]      lane0_select;
    wire [DEPTH-1:0]      lane1_select;
    reg  [WORD-1:0]       lane0_word;
    reg  [WORD-1:0]       lane1_word;
    integer               lane;
    integer               entry;
    genvar                element;
    genvar                slot;

    // Pointers are one-hot and step by rotation, to keep the write select shallow
    function [DEPTH-1:0] rotate;
        input [DEPTH-1:0] value;
        input [3:0]       amount;
        reg   [DEPTH-1:0] result;
        begin
            result = value;
            if (amount[0]) begin
                result = {result[DEPTH-2:0], result[DEPTH-1]};
            end
            if (amount[1]) begin
                result = {result[DEPTH-3:0], result[DEPTH-1:DEPTH-2]};
            end
            if (amount[2]) begin
                result = {result[DEPTH-5:0], result[DEPTH-1:DEPTH-4]};
            end
            if (amount[3]) begin
                result = {result[DEPTH-9:0], result[DEPTH-1:DEPTH-8]};
            end
            rotate = result;
        end
    endfunction

    // Row elements as buffer words
    generate
        for (element = 0; element < 8; element = element + 1) begin : gen_word
            localparam [2:0] BANK = element;

            assign lane_word[WORD*element +: WORD] = {lane_end[element], row, BANK, lane_addr[45*element +: 45]};
        end
    endgenerate

    // Room for the whole share, not counting the pair that leaves in the same cycle
    assign room = ({1'b0, share} <= (DEPTH_COUNT - count));

    // Entry of each element of the row, one-hot, found as the row is loaded so
    // that the entry clock enables come straight from flops. The row is written
    // at the tail that the row ahead of it leaves.
    assign write_tail = write ? rotate(tail, share) : tail;

    always @(posedge clk) begin
        if (reset) begin
            share <= 4'd0;
            position <= {(8*DEPTH){1'b0}};
        end else if (load) begin
            share <= load_share;
            for (lane = 0; lane < 8; lane = lane + 1) begin
                position[DEPTH*lane +: DEPTH] <= load_hit[lane] ? rotate(write_tail, {1'b0, load_offset[3*lane +: 3]}) : {DEPTH{1'b0}};
            end
        end
    end

    // Entries, each behind its own clock gate
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : gen_entry
            reg  [WORD-1:0] data;
            reg  [WORD-1:0] data_in;
            reg             select;
            wire            gclk;
            integer         source;

            always @(*) begin
                data_in = {WORD{1'b0}};
                select = 1'b0;
                for (source = 0; source < 8; source = source + 1) begin
                    if (position[DEPTH*source + slot]) begin
                        data_in = data_in | lane_word[WORD*source +: WORD];
                        select = 1'b1;
                    end
                end
            end

            gcu_icg u_icg (
                .clk     (clk),
                .en      (write & select),
                .test_en (scan_en),
                .gclk    (gclk)
            );

            always @(posedge gclk) begin
                data <= data_in;
            end

            assign entries[WORD*slot +: WORD] = data;
        end
    endgenerate

    // Send the oldest element on the lane whose turn it is, and the next on the other
    assign credit_turn = turn ? credit1 : credit0;
    assign credit_other = turn ? credit0 : credit1;
    assign send_first = (count != 5'd0) & (credit_turn != 8'd0);
    assign send_second = send_first & (count > 5'd1) & (credit_other != 8'd0);
    assign pops = {1'b0, send_first} + {1'b0, send_second};
    assign lane0_send = turn ? send_second : send_first;
    assign lane1_send = turn ? send_first : send_second;
    assign lane0_select = turn ? rotate(head, 4'd1) : head;
    assign lane1_select = turn ? head : rotate(head, 4'd1);

    always @(*) begin
        lane0_word = {WORD{1'b0}};
        lane1_word = {WORD{1'b0}};
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin
            if (lane0_select[entry]) begin
                lane0_word = lane0_word | entries[WORD*entry +: WORD];
            end
            if (lane1_select[entry]) begin
                lane1_word = lane1_word | entries[WORD*entry +: WORD];
            end
        end
    end

    // Pointers, lane turn and arrival credits
    always @(posedge clk) begin
        if (reset) begin
            head <= {{(DEPTH-1){1'b0}}, 1'b1};
            tail <= {{(DEPTH-1){1'b0}}, 1'b1};
            count <= 5'd0;
            turn <= 1'b0;
            credit0 <= 8'd128;
            credit1 <= 8'd128;
            credit_return <= 2'b00;
            arr_valid <= 2'b00;
        end else begin
            head <= rotate(head, {2'd0, pops});
            if (write) begin
                tail <= rotate(tail, share);
            end
            count <= count + (write ? {1'b0, share} : 5'd0) - {3'd0, pops};
            turn <= turn ^ (send_first & ~send_second);
            credit0 <= credit0 - {7'd0, lane0_send} + {7'd0, credit_return[0]};
            credit1 <= credit1 - {7'd0, lane1_send} + {7'd0, credit_return[1]};
            credit_return <= arr_credit;
            arr_valid <= {lane1_send, lane0_send};
        end
    end

    // Arrival payload
    always @(posedge clk) begin
        arr_addr <= {lane1_word[44:0], lane0_word[44:0]};
        arr_slot <= {lane1_word[53:45], lane0_word[53:45]};
        arr_end <= {lane1_word[54], lane0_word[54]};
    end

endmodule
