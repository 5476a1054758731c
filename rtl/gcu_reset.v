// Core reset distribution

module gcu_reset (
    input            core_clk,
    input            core_rst_n,
    output reg       core_reset,
    output reg [3:0] chan_rst_n
);

    wire rst_n_sync;

    gcu_sync #(
        .WIDTH (1)
    ) u_sync (
        .clk (core_clk),
        .d   (core_rst_n),
        .q   (rst_n_sync)
    );

    // Register the released reset once for the top and once per partition
    always @(posedge core_clk) begin
        core_reset <= ~rst_n_sync;
        chan_rst_n <= {4{rst_n_sync}};
    end

endmodule
