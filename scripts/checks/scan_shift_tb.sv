// Shift bench of the stitched adp netlist: scan_in from a pattern file, scan_out recorded every cycle
`timescale 1ns / 1ps

module scan_shift_tb;

    logic clk = 0;
    logic apb_pclk = 0;
    logic [7:0] scan_in = 0;
    wire [7:0] scan_out;
    logic [7:0] pattern [0:65535];
    string pattern_file, record_file;
    int cycles, record;

    always #5 clk = ~clk;
    always #5 apb_pclk = ~apb_pclk;

    adp dut (
        .clk(clk), .rst_n(1'b1), .apb_pclk(apb_pclk), .apb_presetn(1'b1),
        .apb_paddr(8'd0), .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_pwdata(32'd0),
        .apb_prdata(), .apb_pready(), .apb_pslverr(),
        .est_in_valid(1'b0), .est_in_data(64'd0), .est_in_side(20'd0),
        .est_out_valid(), .est_out_data(), .est_out_side(),
        .pred_in_valid(1'b0), .pred_in_data(64'd0), .pred_in_side(20'd0),
        .pred_out_valid(), .pred_out_data(), .pred_out_side(),
        .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
    );

    // Inputs change and outputs are read at the falling edge, half a period from every register's edge
    initial begin
        if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("record=%s", record_file)
            || !$value$plusargs("cycles=%d", cycles))
            $fatal(1, "needs +pattern=FILE +record=FILE +cycles=N");
        $readmemh(pattern_file, pattern, 0, cycles - 1);
        record = $fopen(record_file, "w");
        if (record == 0) $fatal(1, "can't write %s", record_file);
        scan_in = pattern[0];
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            $fwrite(record, "%b\n", scan_out);
            if (cycle + 1 < cycles) scan_in = pattern[cycle + 1];
        end
        $fclose(record);
        $display("shifted %0d cycles", cycles);
        $finish;
    end

endmodule
