`default_nettype none

// Bin matching: the per-user valid flags and the sixteen slots of the running user.
// The user's index words are loaded first; a slot counts as valid only while the user's
// flag is set. A first pass over the kept bins claims every slot that holds one of them.
// Then, in sorter order, each bin either finds its slot or takes the lowest slot still
// unclaimed and starts cleared. The slots end as the user's new index words.
module adp_predict_slots (
    input  wire         clk,
    input  wire         rst,

    input  wire         start,
    input  wire  [2:0]  carrier,
    input  wire  [4:0]  user,
    input  wire         finish,

    input  wire         load,
    input  wire  [2:0]  load_row,
    input  wire  [23:0] load_word,

    input  wire         claim,
    input  wire         allot,
    input  wire  [10:0] bin_index,
    output logic [3:0]  slot,
    output logic        fresh,

    input  wire  [2:0]  rewrite_row,
    output logic [23:0] rewrite_word
);

    logic [31:0] flags;
    logic [2:0]  last_carrier;

    logic [10:0] indices [16];
    logic [15:0] valid;
    logic [15:0] claimed;
    logic [15:0] hit;
    logic [3:0]  hit_slot;
    logic [3:0]  free_slot;

    // Valid flags: a new carrier makes every user stale
    always_ff @(posedge clk) begin
        if (rst) begin
            flags        <= '0;
            last_carrier <= '0;
        end else if (start) begin
            if (carrier != last_carrier)
                flags <= '0;
            last_carrier <= carrier;
        end else if (finish) begin
            flags[user] <= 1'b1;
        end
    end

    // Slots
    always_ff @(posedge clk) begin
        if (load) begin
            indices[2*load_row]     <= load_word[10:0];
            indices[2*load_row + 1] <= load_word[22:12];
            valid[2*load_row]       <= load_word[11] && flags[user];
            valid[2*load_row + 1]   <= load_word[23] && flags[user];
        end else if (allot && hit == '0) begin
            indices[free_slot] <= bin_index;
        end
    end

    always_ff @(posedge clk) begin
        if (start)
            claimed <= '0;
        else if (claim)
            claimed <= claimed | hit;
        else if (allot && hit == '0)
            claimed[free_slot] <= 1'b1;
    end

    always_ff @(posedge clk) begin
        if (allot) begin
            slot  <= hit == '0 ? free_slot : hit_slot;
            fresh <= hit == '0;
        end
    end

    // Match and the lowest unclaimed slot
    always_comb begin
        hit_slot  = '0;
        free_slot = '0;
        for (int s = 0; s < 16; s++) begin
            hit[s] = valid[s] && indices[s] == bin_index;
            if (hit[s])
                hit_slot = hit_slot | 4'(s);
        end
        for (int s = 15; s >= 0; s--) begin
            if (!claimed[s])
                free_slot = 4'(s);
        end
    end

    // New index words: valid bit over the 11-bit index, zero where a slot is unused
    assign rewrite_word = {claimed[2*rewrite_row + 1], indices[2*rewrite_row + 1] & {11{claimed[2*rewrite_row + 1]}},
                           claimed[2*rewrite_row],     indices[2*rewrite_row]     & {11{claimed[2*rewrite_row]}}};

    one_match : assert property (@(posedge clk) disable iff (rst) !(claim || allot) || (hit & (hit - 1'b1)) == '0);
    slot_left : assert property (@(posedge clk) disable iff (rst) !(allot && hit == '0) || claimed != '1);

endmodule

`default_nettype wire
