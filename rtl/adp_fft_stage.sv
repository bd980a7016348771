`default_nettype none

// One flip-flop stage of the transform (STAGE 1 to 5, blocks of 64 >> STAGE samples). In the second half of a
// block the sum leaves at once and the exact difference goes into the delay line, to be twiddled and rounded when
// it leaves in the next block's first half. Where the twiddle is -j (+j inverse) stages 3 and 4 store the
// difference already turned, and where it is 23,170 (1 -/+ j) stage 3 stores dr + di and dr - di, so that stage 3
// multiplies by one constant and stages 4 and 5 only round.
module adp_fft_stage #(
    parameter int STAGE = 1
) (
    input  wire        clk,
    input  wire        rst,
    input  wire [31:0] x,
    input  wire [13:0] x_tag,
    output logic [31:0] y,
    output logic [13:0] y_tag
);

    localparam int DELAY = 32 >> STAGE;
    localparam int HALF = 5 - STAGE;
    localparam int WIDTH = STAGE == 3 ? 18 : 17;
    localparam logic [4:0] PAIR_MASK = 5'(DELAY - 1);

    // Tag fields: valid, pass (P1 to P4 as 0 to 3), position
    logic       x_second;
    logic       x_inverse;
    // The low log2(DELAY) bits of a pair index are the ones a stage reads
    /* verilator lint_off UNUSEDSIGNAL */
    logic [4:0] x_pair;
    /* verilator lint_on UNUSEDSIGNAL */

    assign x_second  = x_tag[13] && x_tag[HALF];
    assign x_inverse = x_tag[12];
    assign x_pair    = x_tag[4:0] & PAIR_MASK;

    // Delay line
    logic [DELAY-1:0]   line_valid;
    logic [12:0]        line_tag [DELAY];
    logic [WIDTH-1:0]   line_re [DELAY];
    logic [WIDTH-1:0]   line_im [DELAY];
    logic               out_valid;
    logic [12:0]        out_tag;
    logic signed [WIDTH-1:0] out_re;
    logic signed [WIDTH-1:0] out_im;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [4:0]         out_pair;
    /* verilator lint_on UNUSEDSIGNAL */

    assign out_valid = line_valid[DELAY-1];
    assign out_tag   = line_tag[DELAY-1];
    assign out_re    = line_re[DELAY-1];
    assign out_im    = line_im[DELAY-1];
    assign out_pair  = out_tag[4:0] & PAIR_MASK;

    logic signed [15:0] x0_re;
    logic signed [15:0] x0_im;
    logic signed [15:0] x1_re;
    logic signed [15:0] x1_im;

    assign x0_re = out_re[15:0];
    assign x0_im = out_im[15:0];
    assign x1_re = x[15:0];
    assign x1_im = x[31:16];

    // Difference as stored
    logic signed [16:0] d_re;
    logic signed [16:0] d_im;
    logic signed [WIDTH-1:0] store_re;
    logic signed [WIDTH-1:0] store_im;

    assign d_re = 17'(x0_re) - 17'(x1_re);
    assign d_im = 17'(x0_im) - 17'(x1_im);

    always_comb begin
        store_re = WIDTH'(d_re);
        store_im = WIDTH'(d_im);
        if (STAGE == 3) begin
            case ({x_pair[1:0], x_inverse})
                3'b010: begin store_re = WIDTH'(d_re) + WIDTH'(d_im); store_im = WIDTH'(d_im) - WIDTH'(d_re); end
                3'b011: begin store_re = WIDTH'(d_re) - WIDTH'(d_im); store_im = WIDTH'(d_re) + WIDTH'(d_im); end
                3'b100: begin store_re = WIDTH'(d_im);                 store_im = -WIDTH'(d_re);                end
                3'b101: begin store_re = -WIDTH'(d_im);                store_im = WIDTH'(d_re);                 end
                3'b110: begin store_re = WIDTH'(d_im) - WIDTH'(d_re); store_im = -WIDTH'(d_re) - WIDTH'(d_im); end
                3'b111: begin store_re = -WIDTH'(d_re) - WIDTH'(d_im); store_im = WIDTH'(d_re) - WIDTH'(d_im); end
                default: ;
            endcase
        end else if (STAGE == 4 && x_pair[0]) begin
            store_re = x_inverse ? WIDTH'(x1_im) - WIDTH'(x0_im) : WIDTH'(x0_im) - WIDTH'(x1_im);
            store_im = x_inverse ? WIDTH'(x0_re) - WIDTH'(x1_re) : WIDTH'(x1_re) - WIDTH'(x0_re);
        end
        if (!x_second) begin
            store_re = WIDTH'(x1_re);
            store_im = WIDTH'(x1_im);
        end
    end

    always_ff @(posedge clk) begin
        line_valid <= DELAY'({line_valid, x_tag[13]});
        line_tag[0] <= x_tag[12:0];
        line_re[0]  <= store_re;
        line_im[0]  <= store_im;
        for (int i = 1; i < DELAY; i++) begin
            line_tag[i] <= line_tag[i-1];
            line_re[i]  <= line_re[i-1];
            line_im[i]  <= line_im[i-1];
        end
        if (rst)
            line_valid <= '0;
    end

    // Stage output: the sum in the second half, the stored difference otherwise
    logic [13:0] sum_tag;

    assign sum_tag = x_tag & ~(14'd1 << HALF);

    function automatic logic [15:0] half_sum(input logic signed [15:0] a, input logic signed [15:0] b);
        logic signed [16:0] total;
        total = 17'(a) + 17'(b);
        total = total + 17'(total[0] && total[1]);
        return total[16:1];
    endfunction

    function automatic logic [15:0] half_saturate(input logic signed [16:0] value);
        logic signed [16:0] half;
        half = (value >>> 1) + 17'(value[0] && value[1]);
        return half == 17'sd32768 ? 16'h7FFF : half[15:0];
    endfunction

    generate
        if (STAGE <= 2) begin : general
            logic signed [16:0] table_re;
            logic signed [17:0] table_dif;
            logic signed [17:0] table_sum;

            adp_twiddle_rom u_twiddle (
                .index   (x_second ? 5'd0 : out_pair << STAGE),
                .inverse (out_tag[12]),
                .w_re    (table_re),
                .w_dif   (table_dif),
                .w_sum   (table_sum)
            );

            logic signed [16:0] v_re;
            logic signed [16:0] v_im;
            logic signed [17:0] v_sum;
            logic signed [16:0] w_re;
            logic signed [17:0] w_dif;
            logic signed [17:0] w_sum;
            logic        [13:0] v_tag;

            always_ff @(posedge clk) begin
                if (x_second) begin
                    v_re  <= 17'(x0_re) + 17'(x1_re);
                    v_im  <= 17'(x0_im) + 17'(x1_im);
                    v_sum <= 18'(x0_re) + 18'(x1_re) + 18'(x0_im) + 18'(x1_im);
                    v_tag <= sum_tag;
                end else begin
                    v_re  <= out_re;
                    v_im  <= out_im;
                    v_sum <= 18'(out_re) + 18'(out_im);
                    v_tag <= {out_valid, out_tag};
                end
                w_re  <= table_re;
                w_dif <= table_dif;
                w_sum <= table_sum;
                if (rst)
                    v_tag[13] <= 1'b0;
            end

            adp_fft_cmul u_multiply (
                .clk   (clk),
                .rst   (rst),
                .x_re  (v_re),
                .x_im  (v_im),
                .x_sum (v_sum),
                .w_re  (w_re),
                .w_dif (w_dif),
                .w_sum (w_sum),
                .x_tag (v_tag),
                .y     (y),
                .y_tag (y_tag)
            );
        end else if (STAGE == 3) begin : constant
            logic signed [16:0] table_re;
            logic signed [17:0] table_dif;
            logic signed [17:0] table_sum;

            adp_twiddle_rom u_twiddle (
                .index   (5'd8),
                .inverse (1'b0),
                .w_re    (table_re),
                .w_dif   (table_dif),
                .w_sum   (table_sum)
            );

            logic signed [17:0] v_re;
            logic signed [17:0] v_im;
            logic               v_odd;
            logic        [13:0] v_tag;

            always_ff @(posedge clk) begin
                if (x_second) begin
                    v_re  <= 18'(x0_re) + 18'(x1_re);
                    v_im  <= 18'(x0_im) + 18'(x1_im);
                    v_odd <= 1'b0;
                    v_tag <= sum_tag;
                end else begin
                    v_re  <= out_re;
                    v_im  <= out_im;
                    v_odd <= out_pair[0];
                    v_tag <= {out_valid, out_tag};
                end
                if (rst)
                    v_tag[13] <= 1'b0;
            end

            // Product, rounding, saturation
            logic signed [33:0] p_re;
            logic signed [33:0] p_im;
            logic        [13:0] p_tag;
            logic signed [18:0] q_re;
            logic signed [18:0] q_im;
            logic        [13:0] q_tag;

            function automatic logic signed [18:0] round_product(input logic signed [33:0] product);
                logic signed [17:0] quotient;
                quotient = product[33:16];
                return 19'(quotient) + 19'(product[15] && (product[14:0] != '0 || quotient[0]));
            endfunction

            function automatic logic [15:0] saturate(input logic signed [18:0] value);
                if (value > 19'sd32767)
                    return 16'h7FFF;
                if (value < -19'sd32768)
                    return 16'h8000;
                return value[15:0];
            endfunction

            always_ff @(posedge clk) begin
                p_re  <= v_odd ? 34'(v_re) * 34'(table_re) : 34'(v_re) <<< 15;
                p_im  <= v_odd ? 34'(v_im) * 34'(table_re) : 34'(v_im) <<< 15;
                p_tag <= {v_tag[13] && !rst, v_tag[12:0]};
                q_re  <= round_product(p_re);
                q_im  <= round_product(p_im);
                q_tag <= {p_tag[13] && !rst, p_tag[12:0]};
                y     <= {saturate(q_im), saturate(q_re)};
                y_tag <= {q_tag[13] && !rst, q_tag[12:0]};
            end

            // The stored sums assume a table entry of (c, -c) at W_8^1
            twiddle_shape : assert property (@(posedge clk) table_sum == '0 && table_dif == -(18'(table_re) <<< 1));
        end else begin : rounding
            always_ff @(posedge clk) begin
                if (x_second) begin
                    y     <= {half_sum(x0_im, x1_im), half_sum(x0_re, x1_re)};
                    y_tag <= sum_tag;
                end else begin
                    y     <= {half_saturate(17'(out_im)), half_saturate(17'(out_re))};
                    y_tag <= {out_valid, out_tag};
                end
                if (rst)
                    y_tag[13] <= 1'b0;
            end
        end
    endgenerate

    // The second half meets its own first half, and otherwise the line holds a difference or nothing
    pairs_meet : assert property (@(posedge clk) disable iff (rst)
        !x_second || (out_valid && out_tag == (x_tag[12:0] & ~(13'd1 << HALF))));
    differences_out : assert property (@(posedge clk) disable iff (rst) x_second || !out_valid || out_tag[HALF]);

endmodule

`default_nettype wire
