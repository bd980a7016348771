`default_nettype none

// 32 x 46 register file, one write and one read port on the same clock
module adp_regfile_32x46 (
    input  wire        clk,
    input  wire        we,
    input  wire [4:0]  waddr,
    input  wire [45:0] wdata,
    input  wire        re,
    input  wire [4:0]  raddr,
    output wire [45:0] rdata
);

    // Every write is a full word
    fakeregfile_32x46 u_macro (
        .wclk      (clk),
        .rclk      (clk),
        .wen_in    (we),
        .ren_in    (re),
        .waddr_in  (waddr),
        .raddr_in  (raddr),
        .wdata_in  (wdata),
        .wmask_in  ({46{1'b1}}),
        .rdata_out (rdata)
    );

endmodule

`default_nettype wire
