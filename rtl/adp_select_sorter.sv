`default_nettype none

// Insertion sorter of K_MAX entries, keys descending, one bin a cycle.
// The compare stage measures the incoming key against every entry and against the
// bin ahead of it, and registers the results. The shift stage then corrects them
// for where that bin ahead went in, and inserts: the entries from the insertion point
// down move by one and the last falls out. Keys never tie, since they carry the index.
module adp_select_sorter #(
    parameter int K_MAX = 16
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  clear,
    input  wire                  in_valid,
    input  wire  [34:0]          in_key,
    input  wire  [31:0]          in_value,
    output logic                 shift_valid,
    output logic [10:0]          shift_index,
    output logic [K_MAX-1:0]     entry_valid,
    output logic [K_MAX*35-1:0]  entry_key,
    output logic [K_MAX*32-1:0]  entry_value
);

    logic [34:0] keys   [K_MAX];
    logic [31:0] values [K_MAX];

    logic [K_MAX-1:0] above;
    logic             above_ahead;
    logic [K_MAX-1:0] above_q;
    logic             above_ahead_q;
    logic [34:0]      shift_key;
    logic [31:0]      shift_value;

    logic [K_MAX-1:0] place;
    logic [K_MAX-1:0] place_q;
    logic [K_MAX-1:0] place_up;
    logic [K_MAX-1:0] place_q_up;
    logic [K_MAX-1:0] above_q_up;
    logic [K_MAX-1:0] valid_up;

    // Compare stage
    always_comb begin
        for (int i = 0; i < K_MAX; i++)
            above[i] = !entry_valid[i] || (in_key > keys[i]);
        above_ahead = in_key > shift_key;
    end

    always_ff @(posedge clk) begin
        if (rst || clear)
            shift_valid <= 1'b0;
        else
            shift_valid <= in_valid;
    end

    always_ff @(posedge clk) begin
        above_q       <= above;
        above_ahead_q <= above_ahead;
        shift_key     <= in_key;
        shift_value   <= in_value;
    end

    // Shift stage: place is 1 from the insertion point down. Below the point where the
    // bin ahead went in, every entry has moved down by one since the compare.
    assign place_q_up = {place_q[K_MAX-2:0], 1'b0};
    assign above_q_up = {above_q[K_MAX-2:0], 1'b0};

    always_comb begin
        for (int i = 0; i < K_MAX; i++) begin
            if (!place_q[i])
                place[i] = above_q[i];
            else if (place_q_up[i])
                place[i] = above_q_up[i];
            else
                place[i] = above_ahead_q;
        end
        if (!shift_valid)
            place = '0;
    end

    always_ff @(posedge clk) begin
        if (rst || clear)
            place_q <= '0;
        else
            place_q <= place;
    end

    // Entries
    assign place_up = {place[K_MAX-2:0], 1'b0};
    assign valid_up = {entry_valid[K_MAX-2:0], 1'b1};

    always_ff @(posedge clk) begin
        if (rst || clear)
            entry_valid <= '0;
        else
            entry_valid <= (place & valid_up) | (~place & entry_valid);
    end

    always_ff @(posedge clk) begin
        if (place[0]) begin
            keys[0]   <= shift_key;
            values[0] <= shift_value;
        end
        for (int i = 1; i < K_MAX; i++) begin
            if (place[i]) begin
                keys[i]   <= place_up[i] ? keys[i-1] : shift_key;
                values[i] <= place_up[i] ? values[i-1] : shift_value;
            end
        end
    end

    assign shift_index = ~shift_key[10:0];

    for (genvar i = 0; i < K_MAX; i++) begin : g_flat
        assign entry_key[35*i +: 35]   = keys[i];
        assign entry_value[32*i +: 32] = values[i];
    end

    // Invariants
    for (genvar i = 1; i < K_MAX; i++) begin : g_check
        sorted : assert property (@(posedge clk) disable iff (rst)
            !entry_valid[i] || (entry_valid[i-1] && entry_key[35*(i-1) +: 35] > entry_key[35*i +: 35]));
    end

    insertion_point : assert property (@(posedge clk) disable iff (rst)
        (place & (place << 1)) == (place << 1));

endmodule

`default_nettype wire
