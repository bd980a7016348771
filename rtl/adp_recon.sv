`default_nettype none

// Reconstruction side of the bins: the predicted-bin table and P3's virtual input.
// The table's bin indices are the sorter's kept entries, which stay unchanged from
// bins_final until the next user's P2; the predictions are written as the predictor
// delivers them. A P3 request is matched against the first K entries in one cycle and
// the matching prediction, or zero, is registered in the next.
module adp_recon #(
    parameter int K_MAX = 16
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  scan_en,

    input  wire                  user_start,
    input  wire  [4:0]           user_k,

    input  wire                  kept_done,
    input  wire  [K_MAX-1:0]     kept_valid,
    input  wire  [K_MAX*11-1:0]  kept_index,
    input  wire  [31:0]          kept_rows,

    input  wire                  pred_valid,
    input  wire                  pred_last,
    input  wire  [3:0]           pred_entry,
    input  wire  [31:0]          pred_value,

    input  wire                  p3_req,
    input  wire  [10:0]          p3_index,

    output logic [31:0]          row_mask,
    output logic                 pred_ready,
    output logic [31:0]          p3_value
);

    logic gclk;

    logic [31:0]      predictions [K_MAX];
    logic [K_MAX-1:0] hit;
    logic [K_MAX-1:0] hit_q;
    logic             lookup;
    logic [31:0]      found;

    // Clock gate
    adp_clock_gate u_gate (
        .clk     (clk),
        .en      (rst || user_start || kept_done || pred_valid || p3_req || lookup),
        .test_en (scan_en),
        .gclk    (gclk)
    );

    // Table
    always_ff @(posedge gclk) begin
        for (int i = 0; i < K_MAX; i++) begin
            if (pred_valid && pred_entry == 4'(i))
                predictions[i] <= pred_value;
        end
    end

    always_ff @(posedge gclk) begin
        if (kept_done)
            row_mask <= kept_rows;
    end

    always_ff @(posedge gclk) begin
        if (rst || user_start)
            pred_ready <= 1'b0;
        else if (pred_valid && pred_last)
            pred_ready <= 1'b1;
    end

    // Lookup
    always_comb begin
        for (int i = 0; i < K_MAX; i++)
            hit[i] = p3_req && kept_valid[i] && 5'(i) < user_k && kept_index[11*i +: 11] == p3_index;
    end

    always_comb begin
        found = '0;
        for (int i = 0; i < K_MAX; i++)
            found = found | ({32{hit_q[i]}} & predictions[i]);
    end

    always_ff @(posedge gclk) begin
        if (rst) begin
            lookup <= 1'b0;
            hit_q  <= '0;
        end else begin
            lookup <= p3_req;
            hit_q  <= hit;
        end
    end

    always_ff @(posedge gclk)
        p3_value <= found;

    single_hit : assert property (@(posedge gclk) disable iff (rst) (hit & (hit - 1'b1)) == '0);

endmodule

`default_nettype wire
