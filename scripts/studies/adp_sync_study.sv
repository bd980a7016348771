`timescale 1ps/1ps
`default_nettype none

// Study model of the two-flop synchronizer (adp_sync) for the clock-ratio study of the configuration transfer
// (scripts/cfg_ratio_study.py); it replaces adp_sync there and nowhere else. An edge that comes within an aperture
// of a change of d gives the first flop the old or the new value at random, as a metastable flop may resolve
// either way. The aperture is the bench's `aperture` in ps, or, with the bench's `whole_cycle` set, one period of
// the flop's own clock, so that the first edge after any change may miss it: the synchronizer's metastable cycle
// counted in full.
module adp_sync (
    input  wire  clk,
    input  wire  rst,
    input  wire  d,
    output logic q
);

    logic [1:0] stages;
    logic       previous = 1'b0;
    logic       latest = 1'b0;
    realtime    changed = -1.0e12;
    realtime    last_edge = 0.0;
    realtime    period = 1.0e12;

    always @(d) begin
        previous = latest;
        latest = d;
        changed = $realtime;
    end

    always @(posedge clk) begin
        period = $realtime - last_edge;
        last_edge = $realtime;
    end

    function automatic logic sampled();
        realtime window = cfg_ratio_tb.whole_cycle ? 0.999 * period : cfg_ratio_tb.aperture;
        return ($realtime - changed < window && $urandom % 2) ? previous : d;
    endfunction

    always_ff @(posedge clk) begin
        if (rst)
            stages <= '0;
        else
            stages <= {stages[0], sampled()};
    end

    assign q = stages[1];

endmodule

`default_nettype wire
