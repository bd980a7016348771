`default_nettype none

// Two-flop synchronizer
module adp_sync (
    input  wire  clk,
    input  wire  rst,
    input  wire  d,
    output logic q
);

    logic [1:0] stages;

    always_ff @(posedge clk) begin
        if (rst)
            stages <= '0;
        else
            stages <= {stages[0], d};
    end

    assign q = stages[1];

endmodule

`default_nettype wire
