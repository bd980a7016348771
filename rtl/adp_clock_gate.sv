`default_nettype none

// Clock gate: the kit's latch-based integrated cell, opened by en or test_en
module adp_clock_gate (
    input  wire clk,
    input  wire en,
    input  wire test_en,
    output wire gclk
);

    ICGx1_ASAP7_75t_L u_cell (
        .CLK  (clk),
        .ENA  (en),
        .SE   (test_en),
        .GCLK (gclk)
    );

endmodule

`default_nettype wire
