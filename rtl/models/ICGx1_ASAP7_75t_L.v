// Behavioural model of the kit's integrated clock gate for RTL simulation
module ICGx1_ASAP7_75t_L (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    reg open;

    // The enable passes while the clock is low and holds while it is high
    always_latch begin
        if (!CLK)
            open = ENA | SE;
    end

    assign GCLK = CLK & open;

endmodule
