`default_nettype none

// Twiddle multiply of one transform stage, y = sat16(rhe(x W / 2^16)) per part, in three register stages. It uses
// three products, k1 = wr (xr + xi), k2 = xr (wi - wr) and k3 = xi (wr + wi), with yr from k1 - k3 and yi from
// k1 + k2, which are exact. W comes from the twiddle table already conjugated for the inverse direction, and
// W = 1 (wr = 32,768) makes y = sat16(rhe(x / 2)). Each twiddle operand is split at bit 8: the first stage forms
// the six partial products, the second joins them exactly and the third rounds.
module adp_fft_cmul (
    input  wire               clk,
    input  wire               rst,
    input  wire signed [16:0] x_re,
    input  wire signed [16:0] x_im,
    input  wire signed [17:0] x_sum,
    input  wire signed [16:0] w_re,
    input  wire signed [17:0] w_dif,
    input  wire signed [17:0] w_sum,
    input  wire        [13:0] x_tag,
    output logic       [31:0] y,
    output logic       [13:0] y_tag
);

    // Twiddle halves
    logic signed [8:0] re_high;
    logic signed [8:0] re_low;
    logic signed [9:0] dif_high;
    logic signed [8:0] dif_low;
    logic signed [9:0] sum_high;
    logic signed [8:0] sum_low;

    assign re_high  = w_re[16:8];
    assign re_low   = {1'b0, w_re[7:0]};
    assign dif_high = w_dif[17:8];
    assign dif_low  = {1'b0, w_dif[7:0]};
    assign sum_high = w_sum[17:8];
    assign sum_low  = {1'b0, w_sum[7:0]};

    // Partial products
    logic signed [26:0] k1_high;
    logic signed [26:0] k1_low;
    logic signed [26:0] k2_high;
    logic signed [25:0] k2_low;
    logic signed [26:0] k3_high;
    logic signed [25:0] k3_low;
    logic        [13:0] tag_a;

    always_ff @(posedge clk) begin
        k1_high <= x_sum * re_high;
        k1_low  <= x_sum * re_low;
        k2_high <= x_re * dif_high;
        k2_low  <= x_re * dif_low;
        k3_high <= x_im * sum_high;
        k3_low  <= x_im * sum_low;
        tag_a   <= {x_tag[13] && !rst, x_tag[12:0]};
    end

    // Exact products: yr = k1 - k3, yi = k1 + k2
    logic signed [35:0] re_product;
    logic signed [35:0] im_product;
    logic        [13:0] tag_b;

    always_ff @(posedge clk) begin
        re_product <= ((36'(k1_high) - 36'(k3_high)) <<< 8) + 36'(k1_low) - 36'(k3_low);
        im_product <= ((36'(k1_high) + 36'(k2_high)) <<< 8) + 36'(k1_low) + 36'(k2_low);
        tag_b      <= {tag_a[13] && !rst, tag_a[12:0]};
    end

    // Rounding
    function automatic logic [15:0] round_product(input logic signed [35:0] product);
        logic signed [19:0] quotient;
        logic               up;
        quotient = product[35:16];
        up       = product[15] && (product[14:0] != '0 || quotient[0]);
        quotient = quotient + 20'(up);
        if (quotient > 20'sd32767)
            return 16'h7FFF;
        if (quotient < -20'sd32768)
            return 16'h8000;
        return quotient[15:0];
    endfunction

    always_ff @(posedge clk) begin
        y     <= {round_product(im_product), round_product(re_product)};
        y_tag <= {tag_b[13] && !rst, tag_b[12:0]};
    end

endmodule

`default_nettype wire
