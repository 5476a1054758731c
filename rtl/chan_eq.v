// Channel element queue

module chan_eq (
    input         clk,
    input         rst_n,
    input         scan_en,

    input  [1:0]  arr_valid,
    input  [89:0] arr_addr,
    input  [17:0] arr_slot,
    input  [1:0]  arr_end,
    output [1:0]  arr_credit,

    input         take,
    output [1:0]  head_valid,
    output [89:0] head_addr,
    output [17:0] head_slot,
    output [1:0]  head_end
);

    // Arrival port registers
    reg  [1:0]  in_valid;
    reg  [89:0] in_addr;
    reg  [17:0] in_slot;
    reg  [1:0]  in_end;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 2'b00;
        end else begin
            in_valid <= arr_valid;
        end
    end

    always @(posedge clk) begin
        in_addr <= arr_addr;
        in_slot <= arr_slot;
        in_end <= arr_end;
    end

    // Check only once a reset has acted, because the state before it is
    // random. The flag exists for the assertions alone.
    /* verilator lint_off PROCASSINIT */
    reg checking = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always @(posedge clk) begin
        if (!rst_n) begin
            checking <= 1'b1;
        end
    end

    // One queue per arrival lane
    reg  [7:0]  write_ptr [0:1];
    reg  [7:0]  read_ptr [0:1];
    reg  [1:0]  held;
    wire [1:0]  read_en;
    wire [1:0]  filled;
    wire [63:0] read_word [0:1];

    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
            wire [63:0] write_word;

            assign write_word = {9'd0, in_end[lane], in_slot[9*lane +: 9], in_addr[45*lane +: 45]};

            gcu_rf128x64 u_queue (
                .clk   (clk),
                .ren   (read_en[lane]),
                .raddr (read_ptr[lane][6:0]),
                .rdata (read_word[lane]),
                .wen   (in_valid[lane]),
                .waddr (write_ptr[lane][6:0]),
                .wdata (write_word)
            );

            // A word becomes readable the cycle after its write, so a read
            // never meets the write of its own address.
            assign filled[lane] = read_ptr[lane] != write_ptr[lane];

            assert property (@(posedge clk) disable iff (!rst_n || !checking) !(read_en[lane] && in_valid[lane] && read_ptr[lane][6:0] == write_ptr[lane][6:0]));

            always @(posedge clk) begin
                if (!rst_n) begin
                    write_ptr[lane] <= 8'd0;
                end else if (in_valid[lane]) begin
                    write_ptr[lane] <= write_ptr[lane] + 8'd1;
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    read_ptr[lane] <= 8'd0;
                end else if (read_en[lane]) begin
                    read_ptr[lane] <= read_ptr[lane] + 8'd1;
                end
            end
        end
    endgenerate

    // Pair the macro outputs in arrival order
    reg         turn;
    reg  [1:0]  head_valid_q;
    wire        load;
    wire        held_turn;
    wire        held_other;
    wire        take_first;
    wire        take_second;
    wire [1:0]  lane_used;
    wire [54:0] word_turn;
    wire [54:0] word_other;

    assign load = !head_valid_q[0] || take;
    assign held_turn = turn ? held[1] : held[0];
    assign held_other = turn ? held[0] : held[1];
    assign take_first = load && held_turn;
    assign take_second = take_first && held_other;
    assign lane_used[0] = turn ? take_second : take_first;
    assign lane_used[1] = turn ? take_first : take_second;
    assign word_turn = turn ? read_word[1][54:0] : read_word[0][54:0];
    assign word_other = turn ? read_word[0][54:0] : read_word[1][54:0];

    // Refill a macro output only once its word has moved on
    assign read_en = filled & (~held | lane_used);

    always @(posedge clk) begin
        if (!rst_n) begin
            held <= 2'b00;
        end else begin
            held <= read_en | (held & ~lane_used);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            turn <= 1'b0;
        end else if (take_first && !take_second) begin
            turn <= !turn;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid_q <= 2'b00;
        end else if (load) begin
            head_valid_q <= {take_second, take_first};
        end
    end

    // Head registers, older element in position 0
    wire        head_clk;
    reg  [54:0] head_first;
    reg  [54:0] head_second;

    gcu_icg u_head_gate (
        .clk     (clk),
        .en      (take_first),
        .test_en (scan_en),
        .gclk    (head_clk)
    );

    always @(posedge head_clk) begin
        head_first <= word_turn;
        head_second <= word_other;
    end

    assign head_valid = head_valid_q;
    assign head_addr = {head_second[44:0], head_first[44:0]};
    assign head_slot = {head_second[53:45], head_first[53:45]};
    assign head_end = {head_second[54], head_first[54]};

    // Return a credit for every word read out of a queue
    reg  [1:0]  credit;

    always @(posedge clk) begin
        if (!rst_n) begin
            credit <= 2'b00;
        end else begin
            credit <= read_en;
        end
    end

    assign arr_credit = credit;

endmodule
