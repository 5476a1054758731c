// Channel request stage

module chan_req (
    input         clk,
    input         rst_n,
    input         scan_en,

    input         pick_valid,
    output        pick_ready,
    input  [41:0] pick_block,
    input  [7:0]  pick_used,
    input  [95:0] pick_slots,

    output        table_wen,
    output [5:0]  table_waddr,
    output [63:0] table_wdata0,
    output [63:0] table_wdata1,

    input         release_valid,
    input  [5:0]  release_id,

    output        req_valid,
    input         req_ready,
    output [47:0] req_addr,
    output [15:0] req_mask,
    output [5:0]  req_id,

    output        evt_req
);

    // Free list of request IDs, one bit per ID
    reg  [63:0] free_ids;
    wire [63:0] lower_free;
    wire [63:0] first_free;
    reg  [5:0]  new_id;
    wire        id_available;
    integer     n;

    assign lower_free[0] = 1'b0;

    genvar k;
    generate
        for (k = 1; k < 64; k = k + 1) begin : g_scan
            assign lower_free[k] = lower_free[k-1] | free_ids[k-1];
        end
    endgenerate

    assign first_free = free_ids & ~lower_free;
    assign id_available = |free_ids;

    always @(*) begin
        new_id = 6'd0;
        for (n = 0; n < 64; n = n + 1) begin
            new_id = new_id | (n[5:0] & {6{first_free[n]}});
        end
    end

    // Stages: picked entry (formed), then two output registers (spare, port)
    reg         formed_valid;
    reg         spare_valid;
    reg         port_valid;
    wire        pick;
    wire        push;
    wire        port_load;

    assign push = formed_valid && !spare_valid;
    assign pick_ready = id_available && (!formed_valid || !spare_valid);
    assign pick = pick_valid && pick_ready;

    // The port register loads whenever it is empty or its request goes out
    assign port_load = !port_valid || req_ready;

    // Decode the released ID bit by bit under its valid, so that an unknown
    // ID without a response leaves the free list known
    wire [63:0] released;

    generate
        for (k = 0; k < 64; k = k + 1) begin : g_release
            assign released[k] = release_valid && (release_id == k);
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            free_ids <= {64{1'b1}};
        end else begin
            free_ids <= (free_ids & ~(first_free & {64{pick}})) | released;
        end
    end

    // Picked entry, gated on a pick
    wire        formed_clk;
    reg  [41:0] formed_block;
    reg  [7:0]  formed_used;
    reg  [95:0] formed_slots;
    reg  [5:0]  formed_id;

    gcu_icg u_formed_gate (
        .clk     (clk),
        .en      (pick),
        .test_en (scan_en),
        .gclk    (formed_clk)
    );

    always @(posedge formed_clk) begin
        formed_block <= pick_block;
        formed_used <= pick_used;
        formed_slots <= pick_slots;
        formed_id <= new_id;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            formed_valid <= 1'b0;
        end else if (pick) begin
            formed_valid <= 1'b1;
        end else if (push) begin
            formed_valid <= 1'b0;
        end
    end

    // Word mask, two bits for every 8-byte word that a slot names
    reg  [7:0]  words;
    wire [15:0] formed_mask;

    always @(*) begin
        words = 8'd0;
        for (n = 0; n < 8; n = n + 1) begin
            words = words | ({7'd0, formed_used[n]} << formed_slots[12*n+9 +: 3]);
        end
    end

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_mask
            assign formed_mask[2*k +: 2] = {2{words[k]}};
        end
    endgenerate

    // Outstanding table rows: valid, word index and slot per element
    wire [51:0] row0;
    wire [51:0] row1;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_row
            assign row0[13*k +: 13] = {formed_used[k], formed_slots[12*k +: 12]};
            assign row1[13*k +: 13] = {formed_used[k+4], formed_slots[12*(k+4) +: 12]};
        end
    endgenerate

    // Write the row in the cycle the request moves on, ahead of any response
    assign table_wen = push;
    assign table_waddr = formed_id;
    assign table_wdata0 = {12'd0, row0};
    assign table_wdata1 = {12'd0, row1};

    // Spare register, filled when the port register holds
    reg  [41:0] spare_block;
    reg  [15:0] spare_mask;
    reg  [5:0]  spare_id;

    always @(posedge clk) begin
        if (!rst_n) begin
            spare_valid <= 1'b0;
        end else if (spare_valid) begin
            spare_valid <= !port_load;
        end else begin
            spare_valid <= push && !port_load;
        end
    end

    always @(posedge clk) begin
        if (!spare_valid && !port_load) begin
            spare_block <= formed_block;
            spare_mask <= formed_mask;
            spare_id <= formed_id;
        end
    end

    // Port register
    reg  [41:0] port_block;
    reg  [15:0] port_mask;
    reg  [5:0]  port_id;

    always @(posedge clk) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
        end else if (port_load) begin
            port_valid <= spare_valid || push;
        end
    end

    always @(posedge clk) begin
        if (port_load) begin
            if (spare_valid) begin
                port_block <= spare_block;
                port_mask <= spare_mask;
                port_id <= spare_id;
            end else begin
                port_block <= formed_block;
                port_mask <= formed_mask;
                port_id <= formed_id;
            end
        end
    end

    assign req_valid = port_valid;
    assign req_addr = {port_block, 6'd0};
    assign req_mask = port_mask;
    assign req_id = port_id;

    // Count transferred requests
    reg transferred;

    always @(posedge clk) begin
        if (!rst_n) begin
            transferred <= 1'b0;
        end else begin
            transferred <= port_valid && req_ready;
        end
    end

    assign evt_req = transferred;

endmodule
