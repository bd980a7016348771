// Simulation model of the kit's 32 x 46 register file, with the pins of its LEF
module fakeregfile_32x46 (
    input             wclk,
    input             rclk,
    input             wen_in,
    input             ren_in,
    input      [4:0]  waddr_in,
    input      [4:0]  raddr_in,
    input      [45:0] wdata_in,
    input      [45:0] wmask_in,
    output reg [45:0] rdata_out
);

    reg [45:0] mem [0:31];

    // A write takes the bits whose mask bit is set
    always @(posedge wclk) begin
        if (wen_in)
            mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end

    // Read data follows one cycle after the address, and a read of the word written at the same edge returns its
    // old contents. Like the kit's SRAM models, the output is unknown after a cycle without a read.
    always @(posedge rclk) begin
        if (ren_in)
            rdata_out <= mem[raddr_in];
        else
            rdata_out <= 46'bx;
    end

endmodule
