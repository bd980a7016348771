`default_nettype none

// Bin power (I^2 + Q^2) >> 8, two register stages
module adp_select_power (
    input  wire         clk,
    input  wire  [31:0] value,
    output logic [23:0] power
);

    // Each square is split at the low byte of one factor, so that a stage holds
    // a 16x8 product and the second stage adds the four partial products.
    logic signed [23:0] real_low;
    logic signed [23:0] real_high;
    logic signed [23:0] imag_low;
    logic signed [23:0] imag_high;

    // The low byte of the sum only carries into the power
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] sum;
    /* verilator lint_on UNUSEDSIGNAL */

    // Partial products
    always_ff @(posedge clk) begin
        real_low  <= partial(value[15:0], {1'b0, value[7:0]});
        real_high <= partial(value[15:0], {value[15], value[15:8]});
        imag_low  <= partial(value[31:16], {1'b0, value[23:16]});
        imag_high <= partial(value[31:16], {value[31], value[31:24]});
    end

    // Sum
    assign sum = {{8{real_low[23]}}, real_low}
               + {real_high, 8'd0}
               + {{8{imag_low[23]}}, imag_low}
               + {imag_high, 8'd0};

    always_ff @(posedge clk)
        power <= sum[31:8];

    // A sample part times a signed byte of itself (the low byte with a zero sign bit)
    function automatic logic signed [23:0] partial(input logic [15:0] part, input logic [8:0] factor_byte);
        logic signed [23:0] factor;
        logic signed [23:0] wide_byte;
        factor    = {{8{part[15]}}, part};
        wide_byte = {{15{factor_byte[8]}}, factor_byte};
        return factor * wide_byte;
    endfunction

endmodule

`default_nettype wire
