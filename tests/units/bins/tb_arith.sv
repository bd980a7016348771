`timescale 1ns/1ps
// The NLMS datapath's arithmetic functions against direct references, on random and extreme values
module tb_arith;
    logic clk = 0;
    logic [255:0] state;
    logic pred_valid, busy;
    logic [3:0] pred_entry;
    logic [31:0] pred_value;
    adp_predict_nlms u_nlms (
        .clk(clk), .rst(1'b1), .stall(1'b0), .fetch_land(1'b0), .fetch_zero(1'b0), .fetch_odd(1'b0),
        .read_even('0), .read_odd('0), .load(1'b0), .history(1'b0), .state(state),
        .op_valid(1'b0), .op_clear(1'b0), .op_last(1'b0), .op_kind(2'd0), .op_index(2'd0), .op_bin(4'd0),
        .step(4'd0), .value('0), .pred_valid(pred_valid), .pred_entry(pred_entry), .pred_value(pred_value), .busy(busy));

    function automatic longint sat(longint v);
        return v > 32767 ? 32767 : v < -32768 ? -32768 : v;
    endfunction

    // w' = sat16(w + shift(u, r)), r = s - 15
    function automatic longint reference(longint w, longint u, int s);
        int r;
        longint shifted;
        r = s - 15;
        if (r > 0)
            shifted = (u + (longint'(1) <<< (r - 1))) >>> r;
        else
            shifted = u <<< (-r);
        return sat(w + shifted);
    endfunction

    // A value of the given width: an extreme, a small one, or random with a random magnitude
    function automatic longint pick(int bits);
        case ($urandom % 6)
            0: return -(longint'(1) <<< (bits - 1));
            1: return (longint'(1) <<< (bits - 1)) - 1;
            2: return longint'($signed(4'($urandom)));
            3: return 0;
            default: return $signed({$urandom, $urandom}) >>> (64 - bits + $urandom % bits);
        endcase
    endfunction

    integer errors = 0;
    initial begin
        for (int n = 0; n < 2000000; n++) begin
            longint w, u, wanted, got;
            int s;
            w = pick(16);
            u = pick(32) * (($urandom % 3 == 0) ? 2 : 1);
            if (u > (longint'(1) <<< 31)) u = longint'(1) <<< 31;
            if (u < -(longint'(1) <<< 31)) u = -(longint'(1) <<< 31);
            s = $urandom % 49;
            wanted = reference(w, u, s);
            got = longint'($signed(u_nlms.update(16'(w), u_nlms.scale(33'(u), 6'(s)))));
            if (got != wanted) begin
                errors++;
                if (errors < 5) $display("w %0d u %0d s %0d: rtl %0d reference %0d", w, u, s, got, wanted);
            end
        end
        for (int n = 0; n < 500000; n++) begin
            longint v, h, p, norm, want_q, want_d;
            logic [6:0] got_n;
            int top, up;
            v = pick(34);  // a sum of four products stays within 2^33
            want_q = sat((v + 16384) >>> 15);
            if (longint'($signed(u_nlms.to_q15(21'(v >>> 14)))) != want_q) begin
                errors++;
                if (errors < 5) $display("q15 %0d: rtl %0d reference %0d", v, $signed(u_nlms.to_q15(21'(v >>> 14))), want_q);
            end
            h = pick(16);
            p = pick(16);
            want_d = sat(h - p);
            if (longint'($signed(u_nlms.difference(16'(h), 16'(p)))) != want_d) errors++;
            norm = (longint'($urandom) << 2 | longint'($urandom % 4)) >> ($urandom % 34);
            if ($urandom % 50 == 0) norm = longint'(1) << 33;
            top = 0;
            for (int j = 0; j < 34; j++) if ((norm >> j) & 1) top = j;
            up = top >= 1 && ((norm >> (top - 1)) & 1);
            got_n = u_nlms.nearest_power(34'(norm));
            if (norm != 0 && got_n != 7'({6'(top), 1'(up)})) begin
                errors++;
                if (errors < 5) $display("norm %0d: rtl %0d/%0d reference %0d/%0d", norm, got_n[6:1], got_n[0], top, up);
            end
        end
        $display("%0d passed, %0d failed", errors == 0, errors != 0);
        $finish;
    end
endmodule
