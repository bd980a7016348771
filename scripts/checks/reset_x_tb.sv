// Reset bench of an adp netlist: both resets applied and released with the clocks running, from
// unknown register states, with the control outputs recorded at every falling edge of clk. The chain
// inputs stay unknown until the release, so that no register is cleared by its inputs alone.
`timescale 1ns / 1ps

module reset_x_tb;

    localparam int RESET_CYCLES = 32;
    localparam int AFTER_CYCLES = 320;

    logic clk = 0;
    logic apb_pclk = 0;
    logic rst_n = 1;
    logic apb_presetn = 1;
    logic chain_in_valid = 1'bx;
    logic [63:0] chain_in_data = 'x;
    logic [19:0] chain_in_side = 'x;
    wire apb_pready, apb_pslverr, est_out_valid, pred_out_valid;
    wire [19:0] pred_out_side;
    string record_file;
    int record, clk_edges = -1, pclk_edges = -1;

    always #0.47 clk = ~clk;
    always #2.5 apb_pclk = ~apb_pclk;

    adp dut (
        .clk(clk), .rst_n(rst_n), .apb_pclk(apb_pclk), .apb_presetn(apb_presetn),
        .apb_paddr(8'd0), .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_pwdata(32'd0),
        .apb_prdata(), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
        .est_in_valid(chain_in_valid), .est_in_data(chain_in_data), .est_in_side(chain_in_side),
        .est_out_valid(est_out_valid), .est_out_data(), .est_out_side(),
        .pred_in_valid(chain_in_valid), .pred_in_data(chain_in_data), .pred_in_side(chain_in_side),
        .pred_out_valid(pred_out_valid), .pred_out_data(), .pred_out_side(pred_out_side),
        .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'd0), .scan_out()
    );

    // Rising edges of each clock since the resets fell
    always @(posedge clk) if (clk_edges >= 0) clk_edges++;
    always @(posedge apb_pclk) if (pclk_edges >= 0) pclk_edges++;

    initial begin
        if (!$value$plusargs("record=%s", record_file)) $fatal(1, "needs +record=FILE");
        record = $fopen(record_file, "w");
        if (record == 0) $fatal(1, "can't write %s", record_file);

        // A few cycles from the unknown start, then both resets fall between clock edges
        repeat (4) @(posedge clk);
        #0.2;
        rst_n = 0;
        apb_presetn = 0;
        clk_edges = 0;
        pclk_edges = 0;

        for (int cycle = 0; cycle < RESET_CYCLES + AFTER_CYCLES; cycle++) begin
            @(negedge clk);
            $fwrite(record, "%0d %0d %s %b %b %b %b %b\n", clk_edges, pclk_edges,
                    cycle < RESET_CYCLES ? "reset" : "after", est_out_valid, pred_out_valid, pred_out_side[4],
                    apb_pready, apb_pslverr);
            if (cycle == RESET_CYCLES - 1) begin
                rst_n = 1;
                apb_presetn = 1;
                chain_in_valid = 0;
                chain_in_data = 0;
                chain_in_side = 0;
            end
        end
        $fclose(record);
        $finish;
    end

endmodule
