`default_nettype none

// Complex multiply-accumulate of conj(a) b in three stages, after the pipelined
// multiply-accumulate unit of "A Pipelined Multiply-Accumulate Unit". Stage 1 forms the
// partial products, each real product split at the low byte of b; stage 2 adds them to
// the product sums; stage 3 accumulates. Valid, clear and a tag travel with their
// operands, clear wins over valid, and stall freezes every stage.
module adp_predict_mac #(
    parameter int TAG_BITS = 7
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 stall,
    input  wire                 in_valid,
    input  wire                 in_clear,
    input  wire  [TAG_BITS-1:0] in_tag,
    input  wire  [31:0]         in_a,
    input  wire  [31:0]         in_b,
    output logic                out_valid,
    output logic [TAG_BITS-1:0] out_tag,
    output logic [34:0]         out_real,
    output logic [34:0]         out_imag
);

    // Stage 1 holds ar br, ai bi, ar bi and ai br, each as a low and a high part
    logic [3:0][23:0]    low;
    logic [3:0][23:0]    high;
    logic                valid_1;
    logic                clear_1;
    logic [TAG_BITS-1:0] tag_1;

    logic signed [32:0]  sum_real;
    logic signed [32:0]  sum_imag;
    logic                valid_2;
    logic                clear_2;
    logic [TAG_BITS-1:0] tag_2;

    logic [3:0][32:0]    product;

    // Control
    always_ff @(posedge clk) begin
        if (rst) begin
            valid_1   <= 1'b0;
            clear_1   <= 1'b0;
            valid_2   <= 1'b0;
            clear_2   <= 1'b0;
            out_valid <= 1'b0;
        end else if (!stall) begin
            valid_1   <= in_valid;
            clear_1   <= in_clear;
            valid_2   <= valid_1;
            clear_2   <= clear_1;
            out_valid <= valid_2;
        end
    end

    // Stage 1: partial products
    always_ff @(posedge clk) begin
        if (!stall) begin
            tag_1   <= in_tag;
            low[0]  <= partial_low(in_a[15:0], in_b[7:0]);
            high[0] <= partial_high(in_a[15:0], in_b[15:8]);
            low[1]  <= partial_low(in_a[31:16], in_b[23:16]);
            high[1] <= partial_high(in_a[31:16], in_b[31:24]);
            low[2]  <= partial_low(in_a[15:0], in_b[23:16]);
            high[2] <= partial_high(in_a[15:0], in_b[31:24]);
            low[3]  <= partial_low(in_a[31:16], in_b[7:0]);
            high[3] <= partial_high(in_a[31:16], in_b[15:8]);
        end
    end

    // Stage 2: product sums, real ar br + ai bi and imaginary ar bi - ai br
    always_comb begin
        for (int p = 0; p < 4; p++)
            product[p] = {{9{low[p][23]}}, low[p]} + {high[p][23], high[p], 8'd0};
    end

    always_ff @(posedge clk) begin
        if (!stall) begin
            tag_2    <= tag_1;
            sum_real <= product[0] + product[1];
            sum_imag <= product[2] - product[3];
        end
    end

    // Stage 3: accumulate
    always_ff @(posedge clk) begin
        if (!stall) begin
            out_tag <= tag_2;
            if (clear_2) begin
                out_real <= {{2{sum_real[32]}}, sum_real};
                out_imag <= {{2{sum_imag[32]}}, sum_imag};
            end else if (valid_2) begin
                out_real <= out_real + {{2{sum_real[32]}}, sum_real};
                out_imag <= out_imag + {{2{sum_imag[32]}}, sum_imag};
            end
        end
    end

    // a times the low byte of b (unsigned) and times its high byte (signed)
    function automatic logic signed [23:0] partial_low(input logic [15:0] a, input logic [7:0] b_low);
        logic signed [23:0] factor;
        logic signed [23:0] low_byte;
        factor   = {{8{a[15]}}, a};
        low_byte = {16'd0, b_low};
        return factor * low_byte;
    endfunction

    function automatic logic signed [23:0] partial_high(input logic [15:0] a, input logic [7:0] b_high);
        logic signed [23:0] factor;
        logic signed [23:0] high_byte;
        factor    = {{8{a[15]}}, a};
        high_byte = {{16{b_high[7]}}, b_high};
        return factor * high_byte;
    endfunction

    // A stall holds every stage
    held_in_stall : assert property (@(posedge clk) disable iff (rst)
        !$past(stall) || {low, high, valid_1, clear_1, tag_1,
                          valid_2, clear_2, tag_2, sum_real, sum_imag, out_valid, out_tag, out_real, out_imag}
                      == $past({low, high, valid_1, clear_1, tag_1,
                                valid_2, clear_2, tag_2, sum_real, sum_imag, out_valid, out_tag, out_real, out_imag}));

endmodule

`default_nettype wire
