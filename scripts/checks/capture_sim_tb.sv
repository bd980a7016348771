// Capture bench of the stitched adp netlist: scan_in, scan_en, clock pulses and unknown reads from a step file
`timescale 1ns / 1ps

module capture_sim_tb;

    logic clk = 0;
    logic apb_pclk = 0;
    logic scan_en = 1;
    logic [7:0] scan_in = 0;
    logic unknown_reads = 0;
    logic clk_pulse, apb_pclk_pulse;
    wire [7:0] scan_out;
    logic [11:0] steps [0:65535];
    string steps_file, record_file;
    int count, record;

    adp dut (
        .clk(clk), .rst_n(1'b1), .apb_pclk(apb_pclk), .apb_presetn(1'b1),
        .apb_paddr(8'd0), .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_pwdata(32'd0),
        .apb_prdata(), .apb_pready(), .apb_pslverr(),
        .est_in_valid(1'b0), .est_in_data(64'd0), .est_in_side(20'd0),
        .est_out_valid(), .est_out_data(), .est_out_side(),
        .pred_in_valid(1'b0), .pred_in_data(64'd0), .pred_in_side(20'd0),
        .pred_out_valid(), .pred_out_data(), .pred_out_side(),
        .scan_en(scan_en), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
    );

    capture_sim_reads reads (.unknown(unknown_reads));

    // A step is 10 ns: inputs at its start, the rising edges at 5 ns and the falling edges at its end.
    // scan_out is written before the clocks fall, so no latch opened by the fall can race the record.
    initial begin
        if (!$value$plusargs("steps=%s", steps_file) || !$value$plusargs("record=%s", record_file)
            || !$value$plusargs("count=%d", count))
            $fatal(1, "needs +steps=FILE +record=FILE +count=N");
        $readmemh(steps_file, steps, 0, count - 1);
        record = $fopen(record_file, "w");
        if (record == 0) $fatal(1, "can't write %s", record_file);
        for (int step = 0; step < count; step++) begin
            if ($isunknown(steps[step])) $fatal(1, "step %0d unreadable in %s", step, steps_file);
            {unknown_reads, apb_pclk_pulse, clk_pulse, scan_en, scan_in} = steps[step];
            #5;
            clk = clk_pulse;
            apb_pclk = apb_pclk_pulse;
            #5;
            $fwrite(record, "%b\n", scan_out);
            clk = 0;
            apb_pclk = 0;
        end
        $fclose(record);
        $display("ran %0d steps", count);
        $finish;
    end

endmodule
