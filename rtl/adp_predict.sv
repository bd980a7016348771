`default_nettype none

// Predictor: once the sorter is final, matches the kept bins to the user's slots, runs
// the NLMS update of every kept bin in sorter order and rewrites the user's index words.
// A bin runs for 22 cycles. In its last cycle (the switch) it is written back, the next
// bin's state moves from the fetch register into the datapath, and the state of the bin
// after that is fetched. When the write-back and the fetch meet on one state memory,
// the write goes first and the whole datapath stalls for a cycle.
module adp_predict #(
    parameter int K_MAX = 16
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  scan_en,

    input  wire  [4:0]           user_id,
    input  wire  [2:0]           user_carrier,
    input  wire  [4:0]           user_k,
    input  wire  [3:0]           user_step,

    input  wire                  kept_done,
    input  wire  [K_MAX*11-1:0]  kept_index,
    input  wire  [K_MAX*32-1:0]  kept_value,

    output logic                 pred_valid,
    output logic                 pred_last,
    output logic [3:0]           pred_entry,
    output logic [31:0]          pred_value
);

    typedef enum logic [2:0] {
        IDLE,
        READ,
        CLAIM,
        RUN,
        WRITE
    } phase_t;

    // Steps of a bin's run
    localparam logic [4:0] ALLOT  = 5'd19;
    localparam logic [4:0] SWITCH = 5'd21;

    logic gclk;

    phase_t      phase;
    logic [3:0]  count;
    logic [4:0]  user;
    logic [4:0]  k;
    logic [3:0]  step;

    logic        load_pending;
    logic [2:0]  load_row;

    logic [4:0]  step_count;
    logic [4:0]  step_next;
    logic [4:0]  bin;
    logic        bin_valid;
    logic [3:0]  current;
    logic        current_valid;
    logic [3:0]  current_slot;
    logic [3:0]  waiting;
    logic        waiting_valid;
    logic [3:0]  waiting_slot;
    logic        written;

    logic        switching;
    logic        stall;
    logic        write_back;
    logic        fetch;
    logic        fetch_land;
    logic        fetch_zero;
    logic        fetch_odd;

    logic [6:0]  op;
    logic [6:0]  op_next;

    logic [3:0]  slot;
    logic        fresh;
    logic [10:0] bin_index;
    logic [31:0] value;
    logic [23:0] rewrite_word;

    logic          even_ce;
    logic          even_we;
    logic [7:0]    even_addr;
    logic [255:0]  even_read;
    logic          odd_ce;
    logic          odd_we;
    logic [7:0]    odd_addr;
    logic [255:0]  odd_read;
    logic [255:0]  state;
    logic          index_ce;
    // The index words use bits 23:0 only
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0]   index_read;
    /* verilator lint_on UNUSEDSIGNAL */

    logic busy;

    // Clock gate
    adp_clock_gate u_gate (
        .clk     (clk),
        .en      (rst || kept_done || phase != IDLE || busy),
        .test_en (scan_en),
        .gclk    (gclk)
    );

    // Phases
    always_ff @(posedge gclk) begin
        if (rst) begin
            phase <= IDLE;
        end else begin
            case (phase)
                IDLE:  if (kept_done) phase <= READ;
                READ:  if (count == 4'd8) phase <= CLAIM;
                CLAIM: if (bin == k - 5'd1) phase <= RUN;
                RUN:   if (switching && !stall && !waiting_valid && !bin_valid) phase <= WRITE;
                WRITE: if (count == 4'd7) phase <= IDLE;
                default: phase <= IDLE;
            endcase
        end
    end

    always_ff @(posedge gclk) begin
        if (phase == IDLE && kept_done) begin
            user <= user_id;
            k    <= user_k;
            step <= user_step;
        end
    end

    always_ff @(posedge gclk) begin
        if (phase == READ || phase == WRITE)
            count <= (count == 4'd8 || (phase == WRITE && count == 4'd7)) ? 4'd0 : count + 4'd1;
        else
            count <= '0;
    end

    // Index words in
    always_ff @(posedge gclk) begin
        if (rst)
            load_pending <= 1'b0;
        else
            load_pending <= phase == READ && count < 4'd8;
    end

    always_ff @(posedge gclk)
        load_row <= count[2:0];

    // Bin to claim, allot and fetch
    always_ff @(posedge gclk) begin
        case (phase)
            CLAIM:   bin <= bin == k - 5'd1 ? 5'd0 : bin + 5'd1;
            RUN:     if (switching && !stall && bin_valid) bin <= bin + 5'd1;
            default: bin <= '0;
        endcase
    end

    assign bin_valid = bin < k;

    // Steps of the running bin
    assign switching = phase == RUN && step_count == SWITCH;

    always_comb begin
        if (phase != RUN)
            step_next = ALLOT;
        else if (stall)
            step_next = step_count;
        else if (step_count == SWITCH)
            step_next = waiting_valid ? 5'd0 : ALLOT;
        else
            step_next = step_count + 5'd1;
    end

    always_ff @(posedge gclk)
        step_count <= step_next;

    // Bins in flight: the running one and the one waiting in the fetch register
    always_ff @(posedge gclk) begin
        if (rst || phase != RUN) begin
            current_valid <= 1'b0;
            waiting_valid <= 1'b0;
        end else if (switching && !stall) begin
            current_valid <= waiting_valid;
            waiting_valid <= bin_valid;
        end
    end

    always_ff @(posedge gclk) begin
        if (switching && !stall) begin
            current      <= waiting;
            current_slot <= waiting_slot;
            waiting      <= bin[3:0];
            waiting_slot <= slot;
        end
    end

    // State memories: the write-back goes first, the fetch waits a cycle on a conflict
    assign write_back = switching && current_valid && !written;
    assign fetch      = switching && bin_valid && !fresh;
    assign stall      = write_back && fetch && current_slot[0] == slot[0];

    always_ff @(posedge gclk) begin
        if (rst)
            written <= 1'b0;
        else
            written <= stall;
    end

    assign even_we   = write_back && !current_slot[0];
    assign even_ce   = even_we || (fetch && !stall && !slot[0]);
    assign even_addr = {user, even_we ? current_slot[3:1] : slot[3:1]};
    assign odd_we    = write_back && current_slot[0];
    assign odd_ce    = odd_we || (fetch && !stall && slot[0]);
    assign odd_addr  = {user, odd_we ? current_slot[3:1] : slot[3:1]};

    always_ff @(posedge gclk) begin
        if (rst)
            fetch_land <= 1'b0;
        else
            fetch_land <= switching && !stall && bin_valid;
    end

    always_ff @(posedge gclk) begin
        fetch_zero <= fresh;
        fetch_odd  <= slot[0];
    end

    adp_sram_256x256 u_state_even (
        .clk   (clk),
        .ce    (even_ce),
        .we    (even_we),
        .addr  (even_addr),
        .wdata (state),
        .rdata (even_read)
    );

    adp_sram_256x256 u_state_odd (
        .clk   (clk),
        .ce    (odd_ce),
        .we    (odd_we),
        .addr  (odd_addr),
        .wdata (state),
        .rdata (odd_read)
    );

    // Index memory: read at the start, rewritten at the end
    assign index_ce = (phase == READ && count < 4'd8) || phase == WRITE;

    adp_sram_256x32 u_index (
        .clk   (clk),
        .ce    (index_ce),
        .we    (phase == WRITE),
        .addr  ({user, count[2:0]}),
        .wdata ({8'd0, rewrite_word}),
        .rdata (index_read)
    );

    // Matching
    assign bin_index = kept_index[11*bin[3:0] +: 11];

    adp_predict_slots u_slots (
        .clk          (gclk),
        .rst          (rst),
        .start        (phase == IDLE && kept_done),
        .carrier      (user_carrier),
        .user         (user),
        .finish       (phase == WRITE && count == 4'd7),
        .load         (load_pending),
        .load_row     (load_row),
        .load_word    (index_read[23:0]),
        .claim        (phase == CLAIM),
        .allot        (phase == RUN && step_count == ALLOT && bin_valid),
        .bin_index    (bin_index),
        .slot         (slot),
        .fresh        (fresh),
        .rewrite_row  (count[2:0]),
        .rewrite_word (rewrite_word)
    );

    // Operation of the next cycle: norm, estimate, update, output
    always_ff @(posedge gclk) begin
        if (rst)
            op <= '0;
        else
            op <= op_next;
    end

    always_comb begin
        logic running;
        running = phase == RUN && (switching && !stall ? waiting_valid : current_valid);
        op_next = schedule(step_next, running);
    end

    assign value = kept_value[32*current +: 32];

    adp_predict_nlms u_nlms (
        .clk        (gclk),
        .rst        (rst),
        .stall      (stall),
        .fetch_land (fetch_land),
        .fetch_zero (fetch_zero),
        .fetch_odd  (fetch_odd),
        .read_even  (even_read),
        .read_odd   (odd_read),
        .load       (switching && !stall && waiting_valid),
        .history    (phase == RUN && current_valid && step_count == 5'd15),
        .state      (state),
        .op_valid   (op[6]),
        .op_clear   (op[5]),
        .op_last    (op[4]),
        .op_kind    (op[3:2]),
        .op_index   (op[1:0]),
        .op_bin     (current),
        .step       (step),
        .value      (value),
        .pred_valid (pred_valid),
        .pred_entry (pred_entry),
        .pred_value (pred_value),
        .busy       (busy)
    );

    assign pred_last = pred_entry == 4'(k - 5'd1);

    // {valid, clear, last, kind, index} of step s of a running bin
    function automatic logic [6:0] schedule(input logic [4:0] s, input logic running);
        logic [1:0] index;
        index = s[1:0] - (s >= 5'd17 ? 2'd1 : 2'd0);
        if (!running)
            return '0;
        if (s <= 5'd3)
            return {1'b1, s == 5'd0, s == 5'd3, 2'd0, index};
        if (s <= 5'd7)
            return {1'b1, s == 5'd4, s == 5'd7, 2'd1, index};
        if (s >= 5'd12 && s <= 5'd15)
            return {1'b1, 1'b1, 1'b1, 2'd2, index};
        if (s >= 5'd17 && s <= 5'd20)
            return {1'b1, s == 5'd17, s == 5'd20, 2'd3, index};
        return '0;
    endfunction

    // Checks
    no_overlap : assert property (@(posedge gclk) disable iff (rst) !kept_done || phase == IDLE);
    k_in_range : assert property (@(posedge gclk) disable iff (rst) !kept_done || (user_k != 5'd0 && user_k <= 5'(K_MAX)));
    stall_at_switch : assert property (@(posedge gclk) disable iff (rst) !stall || (switching && !written));
    drained : assert property (@(posedge gclk) disable iff (rst) phase != IDLE || !busy);

endmodule

`default_nettype wire
