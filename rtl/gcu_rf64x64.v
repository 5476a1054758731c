// Two-port register file, 64 x 64

module gcu_rf64x64 (
    input         clk,
    input         ren,
    input  [5:0]  raddr,
    output [63:0] rdata,
    input         wen,
    input  [5:0]  waddr,
    input  [63:0] wdata
);

    // The macro leaves a read and a write of one word in the same cycle
    // undefined. Its users assert that they never issue them.
    fakeregfile_64x64 u_macro (
        .rclk      (clk),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (rdata),
        .wclk      (clk),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}})
    );

endmodule
