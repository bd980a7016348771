// Small adp for tests/test_capture_masks.py: no memory macro
module adp (clk, scan_en, scan_in, data_in, data_out);
  input clk;
  input scan_en;
  input scan_in;
  input data_in;
  output data_out;
  wire d;

  INVx1_ASAP7_75t_R inv (.A(data_in), .Y(d));
  SDFHx1_ASAP7_75t_L capture (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in), .QN(data_out));
endmodule
