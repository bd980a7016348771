`default_nettype none

// The tap takes this copy's users off the estimate chain and writes each pair of antenna beats to a grid word.
// A user opens on an own beat with n = 0 and then needs beats n = 1, 2 and so on of the same user, and any other
// own beat breaks it. The grid takes one event a cycle, so an open waits a cycle behind a drop or a completion, and
// each word is written from the east register two cycles after its odd beat, which keeps up with a beat every cycle.
// A refusal by the grid drops the user as an overrun.
module adp_tap (
    input  wire          clk,
    input  wire          rst,

    // Estimate chain: the beat in the west register, and the data and sideband of later stages. Not every
    // sideband bit is read.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire          beat_valid,
    input  wire  [19:0]  beat_side,
    input  wire  [63:0]  middle_data,
    input  wire  [63:0]  east_data,
    input  wire  [19:0]  east_side,
    /* verilator lint_on UNUSEDSIGNAL */

    input  wire  [2:0]   cfg_carrier,
    input  wire          cfg_ready,

    output logic         tap_open,
    output logic [4:0]   tap_open_user,
    output logic [2:0]   tap_open_carrier,
    input  wire          grid_open_ok,
    output logic         tap_wr,
    output logic [8:0]   tap_wr_word,
    output logic [127:0] tap_wr_data,
    input  wire          grid_wr_ok,
    output logic         tap_done,
    output logic         tap_drop,

    output logic [15:0]  overrun_count,
    output logic [15:0]  broken_count
);

    // Beat fields
    logic [9:0] beat_n;
    logic [4:0] beat_user;
    logic [2:0] beat_carrier;

    assign beat_n       = beat_side[9:0];
    assign beat_user    = beat_side[14:10];
    assign beat_carrier = beat_side[17:15];

    logic        active;
    logic        reopen;
    logic        pair;
    logic        even;
    logic [9:0]  next_n;
    logic [63:0] held_data;

    // Classification
    logic refused;
    logic blocked;
    logic live;
    logic own;
    logic expected;
    logic broken;
    logic first;

    assign refused  = tap_open && !grid_open_ok;
    assign blocked  = tap_wr && !grid_wr_ok;
    assign live     = active && !refused && !blocked;
    assign own      = beat_valid && beat_carrier == (live ? tap_open_carrier : cfg_carrier);
    assign expected = live && own && beat_user == tap_open_user && beat_n == next_n;
    assign broken   = live && own && !expected;

    // Events of the next cycle. A user broken while its open still waits never reached the grid, so it needs no
    // drop. A first beat one cycle after a user's last beat would need its open between that user's last write
    // and its completion, so it is ignored.
    logic write_due;
    logic done_due;
    logic drop_due;

    assign write_due = pair && !refused && !blocked && !broken;
    assign done_due  = tap_wr && grid_wr_ok && &east_side[9:0];
    assign drop_due  = (broken && !reopen) || blocked;
    assign first     = beat_valid && beat_carrier == cfg_carrier && beat_n == '0 && cfg_ready && (!live || broken)
                       && !write_due;

    always_ff @(posedge clk) begin
        if (rst) begin
            active        <= 1'b0;
            reopen        <= 1'b0;
            pair          <= 1'b0;
            tap_open      <= 1'b0;
            tap_wr        <= 1'b0;
            tap_done      <= 1'b0;
            tap_drop      <= 1'b0;
            overrun_count <= '0;
            broken_count  <= '0;
        end else begin
            active   <= first || (live && !broken && !(expected && &beat_n));
            reopen   <= first && (drop_due || done_due);
            tap_open <= (first && !drop_due && !done_due) || (reopen && !broken);
            pair     <= expected && beat_n[0];
            tap_wr   <= write_due;
            tap_done <= done_due;
            tap_drop <= drop_due;
            if ((refused || blocked) && overrun_count != '1)
                overrun_count <= overrun_count + 16'd1;
            if (broken && broken_count != '1)
                broken_count <= broken_count + 16'd1;
        end
    end

    // User, carrier, position and the even beat of a pair, taken from the middle register
    always_ff @(posedge clk) begin
        if (first) begin
            tap_open_user    <= beat_user;
            tap_open_carrier <= beat_carrier;
        end
        if (first || expected)
            next_n <= beat_n + 10'd1;
        even <= first || (expected && !beat_n[0]);
        if (even)
            held_data <= middle_data;
    end

    // Word w = 16 p + j of the odd beat, now in the east register
    assign tap_wr_word = {east_side[9:5], east_side[4:1]};
    assign tap_wr_data = {east_data, held_data};

endmodule

`default_nettype wire
