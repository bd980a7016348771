// Small adp for tests/test_capture_masks.py: a cell type that the trace does not know
module adp (clk, scan_en, scan_in, data_out);
  input clk;
  input scan_en;
  input scan_in;
  output data_out;
  wire read_0, odd;

  fakeram7_256x32 \u_mem.u_macro  (.rd_out({read_0}), .wd_in({1'b0}), .addr_in({1'b0}), .we_in(1'b0), .ce_in(1'b1),
    .clk(clk));
  WIDGETx1_ASAP7_75t_R widget (.A(read_0), .Y(odd));
  SDFHx1_ASAP7_75t_L capture (.CLK(clk), .D(odd), .SE(scan_en), .SI(scan_in), .QN(data_out));
endmodule
