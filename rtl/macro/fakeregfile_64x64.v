// Register file model, 64 x 64

module fakeregfile_64x64 (
    input             rclk,
    input             ren_in,
    input      [5:0]  raddr_in,
    output reg [63:0] rdata_out,
    input             wclk,
    input             wen_in,
    input      [5:0]  waddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in
);

    reg [63:0] words [0:63];

    // Read on the clock edge and hold while ren_in is low
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= words[raddr_in];
        end
    end

    // Write the bits selected by the mask
    always @(posedge wclk) begin
        if (wen_in) begin
            words[waddr_in] <= (words[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

endmodule
