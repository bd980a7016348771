`timescale 1ns/1ps
// Selector, predictor and reconstruction driven user by user from stim.txt; results go to out.txt
module tb_bins;
    parameter int K_MAX = 16;

    logic clk = 1'b0;
    logic rst = 1'b1;
    always #1 clk = ~clk;

    logic        user_start = 1'b0;
    logic [4:0]  user_id = '0;
    logic [2:0]  user_carrier = '0;
    logic [4:0]  user_k = '0;
    logic [3:0]  user_step = '0;
    logic        p2_valid = 1'b0;
    logic [10:0] p2_index = '0;
    logic [31:0] p2_value = '0;
    logic        p2_last = 1'b0;
    logic        p3_req = 1'b0;
    logic [10:0] p3_index = '0;

    logic [31:0] rows_free;
    logic        bins_final;
    logic [31:0] row_mask;
    logic        pred_ready;
    logic [31:0] p3_value;

    logic                kept_done;
    logic [K_MAX-1:0]    kept_valid;
    logic [K_MAX*11-1:0] kept_index;
    logic [K_MAX*32-1:0] kept_value;
    logic [31:0]         kept_rows;
    logic                pred_valid;
    logic                pred_last;
    logic [3:0]          pred_entry;
    logic [31:0]         pred_value;

    adp_select #(.K_MAX(K_MAX)) u_select (
        .clk(clk), .rst(rst), .scan_en(1'b0), .user_start(user_start), .user_k(user_k),
        .p2_valid(p2_valid), .p2_index(p2_index), .p2_value(p2_value), .p2_last(p2_last),
        .rows_free(rows_free), .bins_final(bins_final), .kept_done(kept_done), .kept_valid(kept_valid),
        .kept_index(kept_index), .kept_value(kept_value), .kept_rows(kept_rows));

    adp_predict #(.K_MAX(K_MAX)) u_predict (
        .clk(clk), .rst(rst), .scan_en(1'b0), .user_id(user_id), .user_carrier(user_carrier),
        .user_k(user_k), .user_step(user_step), .kept_done(kept_done), .kept_index(kept_index),
        .kept_value(kept_value), .pred_valid(pred_valid), .pred_last(pred_last), .pred_entry(pred_entry),
        .pred_value(pred_value));

    adp_recon #(.K_MAX(K_MAX)) u_recon (
        .clk(clk), .rst(rst), .scan_en(1'b0), .user_start(user_start), .user_k(user_k),
        .kept_done(kept_done), .kept_valid(kept_valid), .kept_index(kept_index), .kept_rows(kept_rows),
        .pred_valid(pred_valid), .pred_last(pred_last), .pred_entry(pred_entry), .pred_value(pred_value),
        .p3_req(p3_req), .p3_index(p3_index), .row_mask(row_mask), .pred_ready(pred_ready),
        .p3_value(p3_value));

    integer log;
    integer cycle = 0;
    integer stalls = 0;
    logic   watch_rows = 1'b0;
    logic [1:0]  asked = '0;
    logic [10:0] asked_index [2];

    // Everything is logged at the edge that samples it
    always @(posedge clk) begin
        cycle <= cycle + 1;
        asked <= {asked[0], p3_req};
        asked_index[0] <= p3_index;
        asked_index[1] <= asked_index[0];
        if (asked[1])
            $fwrite(log, "p3 %0d %0h\n", asked_index[1], p3_value);
        if (watch_rows)
            $fwrite(log, "rows %0d %0h\n", cycle, rows_free);
        if (p2_valid)
            $fwrite(log, "send %0d %0d\n", cycle, p2_index);
        if (pred_valid)
            $fwrite(log, "out %0d %0h %0d\n", pred_entry, pred_value, pred_last);
        if (u_predict.stall)
            stalls <= stalls + 1;
    end

    // Inputs change a little after the edge, as from the registers that drive them
    task automatic tick();
        @(posedge clk);
        #0.2;
    endtask

    integer fd, users, user, carrier, k, step, reset_before, gaps, count;
    integer index, real_part, imag_part, final_cycle, wait_start;

    initial begin
        fd  = $fopen("stim.txt", "r");
        log = $fopen("out.txt", "w");
        count = $fscanf(fd, "%d", users);
        repeat (4) tick();
        rst = 1'b0;
        for (int n = 0; n < users; n++) begin
            count = $fscanf(fd, "%d %d %d %d %d %d", user, carrier, k, step, reset_before, gaps);
            if (reset_before) begin
                rst = 1'b1;
                repeat (3) tick();
                rst = 1'b0;
                tick();
            end
            user_start   = 1'b1;
            user_id      = user[4:0];
            user_carrier = carrier[2:0];
            user_k       = k[4:0];
            user_step    = step[3:0];
            tick();
            user_start = 1'b0;
            repeat (20) tick();
            if (bins_final || pred_ready || rows_free != 0)
                $fwrite(log, "error user %0d: outputs not cleared by user_start\n", n);
            $fwrite(log, "user %0d\n", n);
            watch_rows = 1'b1;

            // P2, with gaps in every third user
            for (int b = 0; b < 2048; b++) begin
                count = $fscanf(fd, "%h %h %h", index, real_part, imag_part);
                if (gaps && $urandom % 8 == 0) begin
                    p2_valid = 1'b0;
                    repeat ($urandom % 3 + 1) tick();
                end
                p2_valid = 1'b1;
                p2_index = index[10:0];
                p2_value = {imag_part[15:0], real_part[15:0]};
                p2_last  = b == 2047;
                tick();
            end
            p2_valid = 1'b0;
            p2_last  = 1'b0;

            // Free rows only until the predictions are in, as P3 does
            wait_start = cycle;
            final_cycle = -1;
            while (!pred_ready) begin
                if (cycle - wait_start > 896) begin
                    $fwrite(log, "error user %0d: predictions later than 896 cycles\n", n);
                    break;
                end
                if (final_cycle < 0 && bins_final)
                    final_cycle = cycle;
                p3_req = rows_free != 0 && $urandom % 2 == 0;
                if (p3_req) begin
                    int row;
                    row = $urandom % 32;
                    while (!rows_free[row])
                        row = (row + 1) % 32;
                    p3_index = {row[4:0], 6'($urandom % 64)};
                end
                tick();
            end
            p3_req = 1'b0;
            watch_rows = 1'b0;
            $fwrite(log, "ready %0d %0d\n", final_cycle - wait_start, cycle - final_cycle);
            $fwrite(log, "mask %0h %0d\n", row_mask, bins_final);
            for (int e = 0; e < K_MAX; e++)
                $fwrite(log, "entry %0d %0h\n", kept_index[11*e +: 11], kept_value[32*e +: 32]);

            // Every position
            for (int i = 0; i < 2048; i++) begin
                p3_req   = 1'b1;
                p3_index = i[10:0];
                tick();
            end
            p3_req = 1'b0;
            repeat (40) tick();
        end
        for (int a = 0; a < 256; a++)
            $fwrite(log, "index %0d %0h\n", a, u_predict.u_index.u_macro.mem[a]);
        for (int a = 0; a < 256; a++)
            $fwrite(log, "state 0 %0d %0h\n", a, u_predict.u_state_even.u_macro.mem[a]);
        for (int a = 0; a < 256; a++)
            $fwrite(log, "state 1 %0d %0h\n", a, u_predict.u_state_odd.u_macro.mem[a]);
        $fwrite(log, "flags %0h\n", u_predict.u_slots.flags);
        $fwrite(log, "stalls %0d\n", stalls);
        $fclose(log);
        $finish;
    end
endmodule
