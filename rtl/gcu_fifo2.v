// Two-entry input queue

module gcu_fifo2 #(
    parameter WIDTH = 8
) (
    input                  clk,
    input                  reset,
    input                  scan_en,
    input                  in_valid,
    output reg             in_ready,
    input      [WIDTH-1:0] in_data,
    output                 out_valid,
    output     [WIDTH-1:0] out_data,
    input                  out_pop
);

    reg  [1:0]       count;
    reg              write_ptr;
    reg              read_ptr;
    reg  [WIDTH-1:0] entry0;
    reg  [WIDTH-1:0] entry1;
    wire             push;
    wire [1:0]       count_next;
    wire             gclk0;
    wire             gclk1;

    assign push = in_valid & in_ready;
    assign count_next = count + {1'b0, push} - {1'b0, out_pop};

    // Pointers and registered ready
    always @(posedge clk) begin
        if (reset) begin
            count <= 2'd0;
            write_ptr <= 1'b0;
            read_ptr <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            count <= count_next;
            write_ptr <= write_ptr ^ push;
            read_ptr <= read_ptr ^ out_pop;
            in_ready <= (count_next != 2'd2);
        end
    end

    // Entries take the port directly, with no mux in front
    gcu_icg u_icg0 (
        .clk     (clk),
        .en      (push & ~write_ptr),
        .test_en (scan_en),
        .gclk    (gclk0)
    );

    gcu_icg u_icg1 (
        .clk     (clk),
        .en      (push & write_ptr),
        .test_en (scan_en),
        .gclk    (gclk1)
    );

    always @(posedge gclk0) begin
        entry0 <= in_data;
    end

    always @(posedge gclk1) begin
        entry1 <= in_data;
    end

    assign out_valid = (count != 2'd0);
    assign out_data = read_ptr ? entry1 : entry0;

endmodule
