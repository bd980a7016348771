`timescale 1ns/1ps
// Grid, engine and drain with stand-ins for the tap, the bins and the prediction chain, checked against the model.
// +row runs the row's traffic (users 8,300 cycles apart, a beat every eight cycles, the chain taking one in eight);
// otherwise the tap writes as fast as the grid allows behind a slow chain, one user is dropped after 38 words,
// the predictions come late and a core reset falls in the first user's P3.
module tb_engine;
    logic clk = 1'b0;
    logic rst = 1'b1;
    always #0.5 clk = ~clk;

    int cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // Tap
    logic         tap_open = 1'b0;
    logic [4:0]   tap_open_user = '0;
    logic [2:0]   tap_open_carrier = '0;
    logic         grid_open_ok;
    logic         tap_wr = 1'b0;
    logic [8:0]   tap_wr_word = '0;
    logic [127:0] tap_wr_data = '0;
    logic         grid_wr_ok;
    logic         tap_done = 1'b0;
    logic         tap_drop = 1'b0;

    // Engine and grid
    logic         grid_ready;
    logic         ready_grid;
    logic [4:0]   ready_user;
    logic [2:0]   ready_carrier;
    logic         eng_start;
    logic         eng_start_grid;
    logic         eng_rd;
    logic [1:0]   eng_rd_bank;
    logic [7:0]   eng_rd_addr;
    logic [127:0] eng_rd_word;
    logic         eng_wr;
    logic [1:0]   eng_wr_bank;
    logic [7:0]   eng_wr_addr;
    logic [127:0] eng_wr_data;
    logic         eng_done;
    logic         eng_done_grid;
    logic [3:0]   eng_done_rows;

    // Drain
    logic         res_valid;
    logic [4:0]   res_user;
    logic [2:0]   res_carrier;
    logic [3:0]   res_rows;
    logic         drain_rd;
    logic [9:0]   drain_ptr;
    logic         drain_rd_grant;
    logic [127:0] drain_rd_data;
    logic         drain_valid;
    logic [63:0]  drain_data;
    logic [19:0]  drain_side;
    logic         drain_take;

    // Bins
    logic [4:0]   cfg_k = '0;
    logic [3:0]   cfg_step = '0;
    logic         user_start;
    logic [4:0]   user_id;
    logic [2:0]   user_carrier;
    logic [4:0]   user_k;
    logic [3:0]   user_step;
    logic         p2_valid;
    logic [10:0]  p2_index;
    logic [31:0]  p2_value;
    logic         p2_last;
    logic         p3_req;
    logic [10:0]  p3_index;
    logic [31:0]  rows_free = '0;
    logic         bins_final = 1'b0;
    logic [31:0]  row_mask = '0;
    logic         pred_ready = 1'b0;
    logic [31:0]  p3_value = '0;

    adp_grid u_grid (.*);

    adp_engine u_engine (
        .clk(clk), .rst(rst), .scan_en(1'b0), .grid_ready(grid_ready), .ready_grid(ready_grid),
        .ready_user(ready_user), .ready_carrier(ready_carrier), .eng_start(eng_start),
        .eng_start_grid(eng_start_grid), .eng_rd(eng_rd), .eng_rd_bank(eng_rd_bank), .eng_rd_addr(eng_rd_addr),
        .eng_rd_word(eng_rd_word), .eng_wr(eng_wr), .eng_wr_bank(eng_wr_bank), .eng_wr_addr(eng_wr_addr),
        .eng_wr_data(eng_wr_data), .eng_done(eng_done), .eng_done_grid(eng_done_grid),
        .eng_done_rows(eng_done_rows), .cfg_k(cfg_k), .cfg_step(cfg_step), .user_start(user_start),
        .user_id(user_id), .user_carrier(user_carrier), .user_k(user_k), .user_step(user_step),
        .p2_valid(p2_valid), .p2_index(p2_index), .p2_value(p2_value), .p2_last(p2_last), .p3_req(p3_req),
        .p3_index(p3_index), .rows_free(rows_free), .bins_final(bins_final), .row_mask(row_mask),
        .pred_ready(pred_ready), .p3_value(p3_value));

    adp_drain u_drain (
        .clk(clk), .rst(rst), .res_valid(res_valid), .res_user(res_user), .res_carrier(res_carrier),
        .res_rows(res_rows), .drain_rd(drain_rd), .drain_ptr(drain_ptr), .drain_rd_grant(drain_rd_grant),
        .drain_rd_data(drain_rd_data), .drain_valid(drain_valid), .drain_data(drain_data),
        .drain_side(drain_side), .drain_take(drain_take));

    // Expected values
    logic [63:0]  users_mem [64];
    logic [127:0] words_mem [64 * 512];
    logic [42:0]  bins_mem [64 * 2048];
    logic [42:0]  predictions_mem [64 * 16];
    logic [83:0]  beats_mem [64 * 1024];
    int users;
    bit row;
    int errors = 0;
    int reset_at;

    function automatic logic [63:0] fields(int u);
        return users_mem[u];
    endfunction

    initial begin
        $readmemh("users.hex", users_mem);
        $readmemh("words.hex", words_mem);
        $readmemh("bins.hex", bins_mem);
        $readmemh("predictions.hex", predictions_mem);
        $readmemh("beats.hex", beats_mem);
        if (!$value$plusargs("users=%d", users))
            $fatal(1, "+users is missing");
        row = $test$plusargs("row");
        reset_at = row ? -1 : 6300;
        repeat (4) @(posedge clk);
        rst <= 1'b0;
    end

    // Tap stand-in: opens each user and writes every word once the grid takes it
    typedef enum {GAP, OPEN, WRITE, CHECK, WROTE, FINISH} tap_state_t;
    tap_state_t tap_state = GAP;
    int tap_user = 0;
    int tap_timer = 20;
    int tap_word = 0;
    int open_cycle = 0;
    bit ghost = 1'b0;
    bit ghost_done = 1'b0;

    always @(posedge clk) begin
        tap_open <= 1'b0;
        tap_wr   <= 1'b0;
        tap_done <= 1'b0;
        tap_drop <= 1'b0;
        if (rst) begin
            tap_state <= GAP;
            tap_user = 0;
            tap_timer = 20;
        end else case (tap_state)
            GAP: begin
                if (tap_timer > 0) begin
                    tap_timer--;
                end else if (tap_user < users) begin
                    ghost = !row && tap_user == 2 && !ghost_done;
                    // the dropped user opens while results are being drained
                    if ((!ghost || (res_valid && drain_ptr > 40)) && (!row || cycle >= 100 + 8300 * tap_user)) begin
                        open_cycle = cycle;
                        tap_open <= 1'b1;
                        tap_open_user <= ghost ? 5'd30 : fields(tap_user)[60:56];
                        tap_open_carrier <= fields(tap_user)[54:52];
                        tap_state <= OPEN;
                    end
                end
            end
            OPEN: begin
                if (grid_open_ok) begin
                    tap_word = 0;
                    tap_state <= WRITE;
                end else begin
                    if (row) begin
                        $display("%0d: user %0d refused at row rate", cycle, tap_user);
                        errors++;
                    end
                    tap_timer = 10;
                    tap_state <= GAP;
                end
            end
            WRITE: begin
                if (row ? cycle >= open_cycle + 16 * tap_word + 7 : 1'b1) begin
                    tap_wr_word <= 9'(tap_word);
                    tap_wr_data <= words_mem[512 * tap_user + tap_word];
                    tap_state <= CHECK;
                end
            end
            CHECK: begin
                if (grid_wr_ok) begin
                    tap_wr <= 1'b1;
                    tap_state <= WROTE;
                end else if (row) begin
                    $display("%0d: word %0d of user %0d waits for the drain at row rate", cycle, tap_word, tap_user);
                    errors++;
                end
            end
            WROTE: begin
                tap_word++;
                tap_state <= tap_word == 512 || (ghost && tap_word == 38) ? FINISH : WRITE;
            end
            FINISH: begin
                if (ghost) begin
                    tap_drop <= 1'b1;
                    ghost_done = 1'b1;
                end else begin
                    tap_done <= 1'b1;
                    tap_user++;
                end
                tap_timer = 10;
                tap_state <= GAP;
            end
        endcase
    end

    // Bins stand-in: checks P2 and answers P3 from the model's table
    int started = 0;
    int engine_user = 0;
    int p2_count = 0;
    int timer = -1;
    int first_read = -1;
    int first_write = -1;
    int start_cycle [64];
    logic [1:0]  request_valid;
    logic [10:0] request_index [2];

    always @(posedge clk) begin
        if (rst) begin
            bins_final <= 1'b0;
            pred_ready <= 1'b0;
            rows_free <= '0;
            started = 0;
            request_valid <= '0;
            cfg_k <= fields(0)[48:44];
            cfg_step <= fields(0)[43:40];
        end else begin
            if (user_start) begin
                engine_user = started;
                start_cycle[started] = cycle;
                if (user_id !== fields(started)[60:56] || user_carrier !== fields(started)[54:52] ||
                    user_k !== fields(started)[48:44] || user_step !== fields(started)[43:40]) begin
                    $display("%0d: user_start with %0d %0d %0d %0d", cycle, user_id, user_carrier, user_k, user_step);
                    errors++;
                end
                started++;
                p2_count = 0;
                timer = -1;
                bins_final <= 1'b0;
                pred_ready <= 1'b0;
                rows_free <= '0;
                cfg_k <= fields(started % users)[48:44];
                cfg_step <= fields(started % users)[43:40];
            end

            // the first P1 write comes R + 34 = 53 cycles after the first read
            if (user_start && started == 1) begin
                first_read = -1;
                first_write = -1;
            end
            if (eng_rd && first_read < 0)
                first_read = cycle;
            if (eng_wr && first_write < 0) begin
                first_write = cycle;
                if (first_write - first_read != 53) begin
                    $display("first write %0d cycles after the first read", first_write - first_read);
                    errors++;
                end
            end

            if (p2_valid) begin
                if ({p2_index, p2_value} !== bins_mem[2048 * engine_user + p2_count] ||
                    p2_last !== (p2_count == 2047)) begin
                    if (errors < 10)
                        $display("%0d: P2 output %0d of user %0d is %h %h", cycle, p2_count, engine_user, p2_index,
                                 p2_value);
                    errors++;
                end
                // a row is free once its last bin has passed, unless it keeps one
                if (p2_index[5:0] == 6'd63 && !fields(engine_user)[8 + p2_index[10:6]])
                    rows_free[p2_index[10:6]] <= 1'b1;
                p2_count++;
                if (p2_last)
                    timer = row ? 2 : 300;
            end
            if (timer > 0) begin
                timer--;
                if (timer == 0) begin
                    bins_final <= 1'b1;
                    row_mask <= fields(engine_user)[39:8];
                    rows_free <= ~fields(engine_user)[39:8];
                    timer = row ? -302 : -1202;
                end
            end else if (timer < -2) begin
                timer++;
                if (timer == -2)
                    pred_ready <= 1'b1;
            end

            request_valid <= {request_valid[0], p3_req};
            request_index[0] <= p3_index;
            request_index[1] <= request_index[0];
            p3_value <= '0;
            if (request_valid[0])
                for (int e = 0; e < 16; e++)
                    if (predictions_mem[16 * engine_user + e][42:32] == request_index[0])
                        p3_value <= predictions_mem[16 * engine_user + e][31:0];
            if (p3_req && !(pred_ready && row_mask[p3_index[10:6]])) begin
                $display("%0d: P3 request %h before its row may run", cycle, p3_index);
                errors++;
            end
        end
    end

    // Chain stand-in
    int beats = 0;
    logic take = 1'b0;

    always @(posedge clk)
        take <= row ? cycle % 8 == 0 : $urandom_range(99) < 20;
    assign drain_take = drain_valid && take;

    always @(posedge clk) begin
        if (rst)
            beats = 0;
        else if (drain_take) begin
            if ({drain_side, drain_data} !== beats_mem[beats]) begin
                if (errors < 10)
                    $display("%0d: beat %0d is %h %h", cycle, beats, drain_side, drain_data);
                errors++;
            end
            beats++;
        end
    end

    initial begin
        wait (!rst);
        if (reset_at > 0) begin
            wait (cycle == reset_at);
            @(negedge clk) rst = 1'b1;
            repeat (3) @(posedge clk);
            @(negedge clk) rst = 1'b0;
        end
        while (beats < 1024 * users && cycle < 12000 * users + 40000)
            @(posedge clk);
        repeat (100) @(posedge clk);
        for (int u = 1; u < started; u++)
            if (row && start_cycle[u] - start_cycle[u-1] != 8300) begin
                $display("user %0d started %0d cycles after the one before", u, start_cycle[u] - start_cycle[u-1]);
                errors++;
            end
        if (beats != 1024 * users) begin
            $display("%0d of %0d beats", beats, 1024 * users);
            errors++;
        end
        if (errors == 0)
            $display("1 passed, 0 failed");
        else
            $display("0 passed, 1 failed (%0d errors)", errors);
        $finish;
    end
endmodule
