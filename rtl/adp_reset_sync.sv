`default_nettype none

// Reset synchronizer: asserts at once, releases on the second rising edge of clk
module adp_reset_sync (
    input  wire  clk,
    input  wire  rst_n,
    input  wire  scan_mode,
    output logic rst
);

    logic [1:0] stages;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stages <= 2'b11;
        else
            stages <= {stages[0], 1'b0};
    end

    // In test mode the pin drives the reset directly, so the tester controls it
    assign rst = scan_mode ? !rst_n : stages[1];

endmodule

`default_nettype wire
