// Test model of the 256x128 macro: a write replaces the word, and read data is scrambled while ce is low
module fakeram_256x128 (
    output reg [127:0] rd_out,
    input  [7:0]       addr_in,
    input              we_in,
    input  [127:0]     wd_in,
    input              clk,
    input              ce_in
);

    reg [127:0] mem [0:255];

    initial begin
        for (int i = 0; i < 256; i++)
            mem[i] = {4{$urandom()}};
    end

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {4{$urandom()}};
        end
    end

endmodule
