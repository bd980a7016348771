`default_nettype none

// Bin selector: takes P2's outputs, forms each bin's power and sort key, and keeps the
// K_MAX strongest bins in the sorter. It tracks which rows have passed the sorter and
// reports a row free once no entry that can still be kept (one of the first K) holds a
// bin of it. The sorter's entries are the kept list for the predictor and the
// reconstruction, and stay unchanged from bins_final until the next user's P2.
module adp_select #(
    parameter int K_MAX = 16
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  scan_en,

    input  wire                  user_start,
    input  wire  [4:0]           user_k,
    input  wire                  p2_valid,
    input  wire  [10:0]          p2_index,
    input  wire  [31:0]          p2_value,
    input  wire                  p2_last,

    output logic [31:0]          rows_free,
    output logic                 bins_final,

    output logic                 kept_done,
    output logic [K_MAX-1:0]     kept_valid,
    output logic [K_MAX*11-1:0]  kept_index,
    output logic [K_MAX*32-1:0]  kept_value,
    output logic [31:0]          kept_rows
);

    logic gclk;

    logic        power_valid;
    logic        power_last;
    logic [10:0] power_index;
    logic [31:0] power_value;
    logic [23:0] power;

    logic        key_valid;
    logic        key_last;
    logic [10:0] key_index;
    logic [34:0] key;
    logic [31:0] key_value;

    logic        shift_valid;
    logic        shift_last;
    logic [10:0] shift_index;
    logic        settle;

    logic [K_MAX*35-1:0] entry_key;

    logic [31:0] reached;
    logic [31:0] held;
    logic [K_MAX-1:0] keep;

    // Clock gate
    adp_clock_gate u_gate (
        .clk     (clk),
        .en      (rst || user_start || p2_valid || power_valid || key_valid || shift_valid || settle),
        .test_en (scan_en),
        .gclk    (gclk)
    );

    // Power
    always_ff @(posedge gclk) begin
        if (rst) begin
            power_valid <= 1'b0;
            key_valid   <= 1'b0;
        end else begin
            power_valid <= p2_valid;
            key_valid   <= power_valid;
        end
    end

    always_ff @(posedge gclk) begin
        power_last  <= p2_last;
        power_index <= p2_index;
        power_value <= p2_value;
        key_last    <= power_last;
        key_index   <= power_index;
        key_value   <= power_value;
        shift_last  <= key_last;
    end

    adp_select_power u_power (
        .clk   (gclk),
        .value (p2_value),
        .power (power)
    );

    assign key = {power, ~key_index};

    // Sorter
    adp_select_sorter #(
        .K_MAX (K_MAX)
    ) u_sorter (
        .clk         (gclk),
        .rst         (rst),
        .clear       (user_start),
        .in_valid    (key_valid),
        .in_key      (key),
        .in_value    (key_value),
        .shift_valid (shift_valid),
        .shift_index (shift_index),
        .entry_valid (kept_valid),
        .entry_key   (entry_key),
        .entry_value (kept_value)
    );

    for (genvar i = 0; i < K_MAX; i++) begin : g_index
        assign kept_index[11*i +: 11] = ~entry_key[35*i +: 11];
    end

    // Rows held by an entry that can still be kept
    always_comb begin
        held = '0;
        for (int i = 0; i < K_MAX; i++) begin
            keep[i] = kept_valid[i] && 5'(i) < user_k;
            if (keep[i])
                held[~entry_key[35*i+6 +: 5]] = 1'b1;
        end
    end

    assign kept_rows = held;

    // Rows whose last bin (d = 63) has passed the shift stage
    always_ff @(posedge gclk) begin
        if (rst || user_start)
            reached <= '0;
        else if (shift_valid && shift_index[5:0] == 6'd63)
            reached[shift_index[10:6]] <= 1'b1;
    end

    // Outputs follow the entries one cycle later
    always_ff @(posedge gclk) begin
        if (rst || user_start) begin
            settle     <= 1'b0;
            kept_done  <= 1'b0;
            bins_final <= 1'b0;
            rows_free  <= '0;
        end else begin
            settle     <= shift_valid;
            kept_done  <= shift_valid && shift_last;
            bins_final <= bins_final || kept_done;
            rows_free  <= reached & ~held;
        end
    end

    final_after_last : assert property (@(posedge gclk) disable iff (rst)
        !kept_done || (&reached && &kept_valid));

endmodule

`default_nettype wire
