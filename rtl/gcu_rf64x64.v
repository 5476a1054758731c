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

    // A read and a write of one word in the same cycle give no defined
    // result in the macro, so the users must never issue them.
    always @(posedge clk) begin
        if (ren && wen) begin
            assert (raddr != waddr);
        end
    end

endmodule
