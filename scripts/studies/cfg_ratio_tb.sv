`timescale 1ps/1ps

// Clock-ratio study of the held words (scripts/cfg_ratio_study.py): the APB and core sides of the configuration
// transfer and the status return, joined by crossing wires with a delay, under random register writes, core
// resets and APB resets of random length, at a given clk period against apb_pclk at 5 ns. It counts a miss
// wherever a held word changes at its taker within `guard` ps of a take: the core's take of the configuration
// word, or the APB side's take of the status word. No check: the study reports the counts.
//
// Plusargs: tclk (ps), delay (ps, request, acknowledge and reset crossings), cycles (apb_pclk cycles), resets
// (1 APB, 2 core, 3 both), apb_min/apb_max and core_min/core_max (reset lengths in cycles of their clocks),
// seed, whole_cycle (0 or 1, see the synchronizer's model), aperture (ps).
module cfg_ratio_tb;

    real    tclk = 941.0;
    real    tpclk = 5000.0;
    real    delay = 0.0;
    real    aperture = 30.0;
    real    guard = 30.0;
    int     whole_cycle = 0;
    int     cycles = 50000;
    int     resets = 3;
    int     apb_min = 2, apb_max = 4, core_min = 2, core_max = 4;
    int     seed = 1;

    logic clk = 1'b0, apb_pclk = 1'b0;
    logic rst = 1'b1, apb_rst = 1'b1;

    logic [2:0]  carrier = 3'd1;
    logic [15:0] slot_map = 16'd3;
    logic [3:0]  step = 4'd2;
    logic [4:0]  kbins = 5'd4;
    logic        written = 1'b0, flush = 1'b0;
    logic [15:0] overrun_count = '0, broken_count = '0;

    wire         flush_busy;
    wire  [31:0] status;
    wire  [2:0]  cfg_carrier;
    wire  [15:0] cfg_slot_map;
    wire  [3:0]  cfg_step;
    wire  [4:0]  cfg_k;
    wire         cfg_ready, cfg_flush;

    // Each side's crossing outputs, and what the other side sees of them
    wire         request_a, acknowledge_c, reload_c, status_request_c, status_acknowledge_a;
    wire  [28:0] hold_a;
    wire  [31:0] status_hold_c;
    logic        request_c = 1'b0, acknowledge_a = 1'b0, reload_a = 1'b0, status_request_a = 1'b0;
    logic        status_acknowledge_c = 1'b0, apb_rst_c = 1'b1;
    logic [28:0] hold_c = '0;
    logic [31:0] status_hold_a = '0;

    always @(request_a)            request_c            <= #(delay) request_a;
    always @(acknowledge_c)        acknowledge_a        <= #(delay) acknowledge_c;
    always @(reload_c)             reload_a             <= #(delay) reload_c;
    always @(status_request_c)     status_request_a     <= #(delay) status_request_c;
    always @(status_acknowledge_a) status_acknowledge_c <= #(delay) status_acknowledge_a;
    always @(apb_rst)              apb_rst_c            <= #(delay) apb_rst;
    // The held words reach their taker at once: the shortest path against the longest qualifier
    always @(hold_a)               hold_c               = hold_a;
    always @(status_hold_c)        status_hold_a        = status_hold_c;

    adp_cfg_apb u_apb_side (
        .apb_pclk, .apb_rst, .carrier, .slot_map, .step, .kbins, .written, .flush, .flush_busy, .status,
        .request (request_a), .hold (hold_a), .acknowledge (acknowledge_a), .reload (reload_a),
        .status_request (status_request_a), .status_hold (status_hold_a), .status_acknowledge (status_acknowledge_a)
    );

    adp_cfg_core u_core_side (
        .clk, .rst, .apb_rst (apb_rst_c), .cfg_carrier, .cfg_slot_map, .cfg_step, .cfg_k, .cfg_ready, .cfg_flush,
        .flush_done (1'b1), .overrun_count, .broken_count,
        .request (request_c), .hold (hold_c), .acknowledge (acknowledge_c), .reload (reload_c),
        .status_request (status_request_c), .status_hold (status_hold_c), .status_acknowledge (status_acknowledge_c)
    );

    // Clocks: clk starts at a random phase
    realtime phase;
    initial begin
        #1;
        #(phase);
        forever begin clk = 1'b1; #(tclk / 2); clk = 1'b0; #(tclk / 2); end
    end
    initial forever begin apb_pclk = 1'b1; #(tpclk / 2); apb_pclk = 1'b0; #(tpclk / 2); end

    // Takes and changes of each held word at its taker
    realtime hold_changed = -1.0e12, taken = -1.0e12;
    realtime status_changed = -1.0e12, status_taken = -1.0e12;
    longint  takes = 0, misses = 0, status_takes = 0, status_misses = 0;
    realtime closest = 1.0e12, status_closest = 1.0e12;

    always @(hold_c) begin
        hold_changed = $realtime;
        if ($realtime - taken < closest) closest = $realtime - taken;
        if ($realtime - taken < guard) misses++;
    end
    always @(posedge clk) if (u_core_side.take) begin
        takes++;
        taken = $realtime;
        if ($realtime - hold_changed < closest) closest = $realtime - hold_changed;
        if ($realtime - hold_changed < guard) misses++;
    end
    always @(status_hold_a) begin
        status_changed = $realtime;
        if ($realtime - status_taken < status_closest) status_closest = $realtime - status_taken;
        if ($realtime - status_taken < guard) status_misses++;
    end
    always @(posedge apb_pclk)
        if (!apb_rst && u_apb_side.status_request_sync && !u_apb_side.status_acknowledge) begin
            status_takes++;
            status_taken = $realtime;
            if ($realtime - status_changed < status_closest) status_closest = $realtime - status_changed;
            if ($realtime - status_changed < guard) status_misses++;
        end

    // The counts change in every clk cycle, so every status word differs from the one before
    always @(posedge clk) begin
        overrun_count <= overrun_count + 16'd1;
        broken_count  <= broken_count - 16'd3;
    end

    // Writes of random values, and APB resets, on apb_pclk
    int apb_left = 0;
    always @(posedge apb_pclk) begin
        written <= 1'b0;
        flush   <= 1'b0;
        if (apb_left > 0) begin
            apb_left <= apb_left - 1;
            if (apb_left == 1) apb_rst <= 1'b0;
        end else if ((resets & 1) && $urandom % 16 == 0) begin
            apb_rst  <= 1'b1;
            apb_left <= apb_min + $urandom % (apb_max - apb_min + 1);
        end else if ($urandom % 3 == 0) begin
            written  <= 1'b1;
            flush    <= $urandom % 2;
            carrier  <= $urandom;
            slot_map <= $urandom;
            step     <= $urandom;
            kbins    <= $urandom;
        end
    end

    // Core resets on clk
    int core_left = 0;
    always @(posedge clk) begin
        if (core_left > 0) begin
            core_left <= core_left - 1;
            if (core_left == 1) rst <= 1'b0;
        end else if ((resets & 2) && $urandom % 16 == 0) begin
            rst       <= 1'b1;
            core_left <= core_min + $urandom % (core_max - core_min + 1);
        end
    end

    initial begin
        void'($value$plusargs("tclk=%f", tclk));
        void'($value$plusargs("delay=%f", delay));
        void'($value$plusargs("aperture=%f", aperture));
        void'($value$plusargs("whole_cycle=%d", whole_cycle));
        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("resets=%d", resets));
        void'($value$plusargs("apb_min=%d", apb_min));
        void'($value$plusargs("apb_max=%d", apb_max));
        void'($value$plusargs("core_min=%d", core_min));
        void'($value$plusargs("core_max=%d", core_max));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        phase = ($urandom % 1000) * tclk / 1000.0;
        repeat (6) @(posedge apb_pclk);
        apb_rst <= 1'b0;
        repeat (6) @(posedge clk);
        rst <= 1'b0;
        #(cycles * tpclk);
        $display("cfg_ratio: tclk %0.0f takes %0d misses %0d closest %0.0f status_takes %0d status_misses %0d status_closest %0.0f",
                 tclk, takes, misses, closest, status_takes, status_misses, status_closest);
        $finish;
    end

endmodule
