`timescale 1ns/1ps
// MAC alone: random operands, clears, bubbles and stalls against a reference accumulator
module tb_mac;
    logic clk = 0;
    logic rst = 1;
    always #1 clk = ~clk;

    logic stall = 0, in_valid = 0, in_clear = 0;
    logic [6:0] in_tag = 0;
    logic [31:0] in_a = 0, in_b = 0;
    logic out_valid;
    logic [6:0] out_tag;
    logic [34:0] out_real, out_imag;

    adp_predict_mac #(.TAG_BITS(7)) u_mac (
        .clk(clk), .rst(rst), .stall(stall), .in_valid(in_valid), .in_clear(in_clear), .in_tag(in_tag),
        .in_a(in_a), .in_b(in_b), .out_valid(out_valid), .out_tag(out_tag), .out_real(out_real), .out_imag(out_imag));

    // reference: operations accepted (not stalled) in order, each shows at the output after 3 accepted edges
    typedef struct { logic valid; logic clear; logic [6:0] tag; longint re; longint im; } op_t;
    op_t pipe [2];
    longint acc_re = 0, acc_im = 0;
    logic exp_valid = 0;
    logic [6:0] exp_tag;
    integer errors = 0, checks = 0, stalled = 0;

    function automatic longint s16(input logic [15:0] v);
        return longint'($signed(v));
    endfunction

    always @(posedge clk) begin
        if (!rst && !stall) begin
            // what the DUT shows now must match the reference retired last time
            if (out_valid !== exp_valid || (exp_valid && (out_tag !== exp_tag ||
                $signed(out_real) != acc_re || $signed(out_imag) != acc_im))) begin
                errors++;
                if (errors < 5) $display("mismatch %0d %0d %0h/%0h re %0d/%0d im %0d/%0d", out_valid, exp_valid,
                                          out_tag, exp_tag, $signed(out_real), acc_re, $signed(out_imag), acc_im);
            end
            checks++;
            exp_valid = pipe[1].valid;
            exp_tag = pipe[1].tag;
            if (pipe[1].clear) begin
                acc_re = pipe[1].re;
                acc_im = pipe[1].im;
            end else if (pipe[1].valid) begin
                acc_re += pipe[1].re;
                acc_im += pipe[1].im;
            end
            pipe[1] = pipe[0];
            pipe[0].valid = in_valid;
            pipe[0].clear = in_clear;
            pipe[0].tag = in_tag;
            pipe[0].re = s16(in_a[15:0]) * s16(in_b[15:0]) + s16(in_a[31:16]) * s16(in_b[31:16]);
            pipe[0].im = s16(in_a[15:0]) * s16(in_b[31:16]) - s16(in_a[31:16]) * s16(in_b[15:0]);
        end
        if (stall) stalled++;
    end

    function automatic logic [15:0] part();
        case ($urandom % 4)
            0: return 16'h8000;
            1: return 16'h7fff;
            2: return 16'($urandom);
            default: return 16'($signed(4'($urandom)));
        endcase
    endfunction

    initial begin
        for (int i = 0; i < 2; i++) pipe[i] = '{1'b0, 1'b0, 7'd0, 0, 0};
        repeat (3) @(posedge clk);
        #0.2 rst = 0;
        for (int n = 0; n < 200000; n++) begin
            stall = ($urandom % 5 == 0);
            in_valid = ($urandom % 6 != 0);
            in_clear = ($urandom % 5 == 0);
            in_tag = 7'($urandom);
            in_a = {part(), part()};
            in_b = {part(), part()};
            @(posedge clk);
            #0.2;
        end
        $display("checks %0d stalled %0d errors %0d", checks, stalled, errors);
        $display("%0d passed, %0d failed", errors == 0, errors != 0);
        $finish;
    end
endmodule
