`default_nettype none

// First transform stage (32-sample blocks), used by the 64-point passes and passed straight through by the 32-point
// ones. Its delay line is the register file, written in every cycle and read 26 cycles later through a register.
// The first half of a block and the twiddled differences both reach the register file through the multiplier (the
// first half as 2x with W = 1), so one write a cycle serves both and each word spends exactly 32 cycles in the loop.
module adp_fft_stage0 (
    input  wire        clk,
    input  wire        rst,
    input  wire [31:0] x,
    input  wire [13:0] x_tag,
    output logic [31:0] y,
    output logic [13:0] y_tag
);

    // Tag fields: valid, pass (P1 to P4 as 0 to 3), position
    logic x_valid;
    logic x_wide;
    logic x_inverse;
    logic x_second;
    logic x_bypass;

    assign x_valid   = x_tag[13];
    assign x_wide    = x_tag[12] ^ x_tag[11];
    assign x_inverse = x_tag[12];
    assign x_second  = x_valid && x_wide && x_tag[5];
    assign x_bypass  = x_valid && !x_wide;

    // Delay line
    logic [4:0]  write_address;
    logic        filled;
    logic [45:0] line_word;
    logic [31:0] y1;
    logic [13:0] y1_tag;

    adp_regfile_32x46 u_line (
        .clk   (clk),
        .we    (1'b1),
        .waddr (write_address),
        .wdata ({y1_tag, y1}),
        .re    (1'b1),
        .raddr (write_address + 5'd6),
        .rdata (line_word)
    );

    // The register file keeps its words through a reset, so its valid bits count only once every word has been
    // rewritten since.
    always_ff @(posedge clk) begin
        if (rst) begin
            write_address <= '0;
            filled        <= 1'b0;
        end else begin
            write_address <= write_address + 5'd1;
            if (write_address == 5'd31)
                filled <= 1'b1;
        end
    end

    logic [31:0] held;
    logic [13:0] held_tag;

    always_ff @(posedge clk) begin
        held     <= line_word[31:0];
        held_tag <= {line_word[45] && filled && !rst, line_word[44:32]};
    end

    // Butterfly
    function automatic logic [15:0] half_sum(input logic signed [15:0] a, input logic signed [15:0] b);
        logic signed [16:0] total;
        total = 17'(a) + 17'(b);
        total = total + 17'(total[0] && total[1]);
        return total[16:1];
    endfunction

    logic signed [15:0] x0_re;
    logic signed [15:0] x0_im;
    logic signed [15:0] x1_re;
    logic signed [15:0] x1_im;

    assign x0_re = held[15:0];
    assign x0_im = held[31:16];
    assign x1_re = x[15:0];
    assign x1_im = x[31:16];

    // Stage output: passed through, sum, or the delay line's word
    always_ff @(posedge clk) begin
        if (x_bypass) begin
            y     <= x;
            y_tag <= x_tag;
        end else if (x_second) begin
            y     <= {half_sum(x0_im, x1_im), half_sum(x0_re, x1_re)};
            y_tag <= {x_tag[13:6], 1'b0, x_tag[4:0]};
        end else begin
            y     <= held;
            y_tag <= held_tag;
        end
        if (rst)
            y_tag[13] <= 1'b0;
    end

    // Difference and twiddle
    logic signed [16:0] table_re;
    logic signed [17:0] table_dif;
    logic signed [17:0] table_sum;

    adp_twiddle_rom u_twiddle (
        .index   (x_second ? x_tag[4:0] : 5'd0),
        .inverse (x_inverse),
        .w_re    (table_re),
        .w_dif   (table_dif),
        .w_sum   (table_sum)
    );

    logic signed [16:0] d_re;
    logic signed [16:0] d_im;
    logic signed [17:0] d_sum;
    logic signed [16:0] w_re;
    logic signed [17:0] w_dif;
    logic signed [17:0] w_sum;
    logic        [13:0] d_tag;

    always_ff @(posedge clk) begin
        if (x_second) begin
            d_re  <= 17'(x0_re) - 17'(x1_re);
            d_im  <= 17'(x0_im) - 17'(x1_im);
            d_sum <= 18'(x0_re) + 18'(x0_im) - 18'(x1_re) - 18'(x1_im);
        end else begin
            d_re  <= {x1_re, 1'b0};
            d_im  <= {x1_im, 1'b0};
            d_sum <= (18'(x1_re) + 18'(x1_im)) <<< 1;
        end
        w_re  <= table_re;
        w_dif <= table_dif;
        w_sum <= table_sum;
        d_tag <= {x_valid && x_wide && !rst, x_tag[12:0]};
    end

    adp_fft_cmul u_multiply (
        .clk   (clk),
        .rst   (rst),
        .x_re  (d_re),
        .x_im  (d_im),
        .x_sum (d_sum),
        .w_re  (w_re),
        .w_dif (w_dif),
        .w_sum (w_sum),
        .x_tag (d_tag),
        .y     (y1),
        .y_tag (y1_tag)
    );

    // The second half meets its own first half, and a passed-through sample never meets a pending difference
    pairs_meet : assert property (@(posedge clk) disable iff (rst)
        !x_second || (held_tag[13] && held_tag[12:0] == {x_tag[12:6], 1'b0, x_tag[4:0]}));
    bypass_clear : assert property (@(posedge clk) disable iff (rst) !x_bypass || !held_tag[13]);

endmodule

`default_nettype wire
