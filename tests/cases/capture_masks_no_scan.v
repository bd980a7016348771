// Small adp for tests/test_capture_masks.py: a memory read into a flop without scan
module adp (clk, data_out);
  input clk;
  output data_out;
  wire read_0, d;

  fakeram7_256x32 \u_mem.u_macro  (.rd_out({read_0}), .wd_in({1'b0}), .addr_in({1'b0}), .we_in(1'b0), .ce_in(1'b1),
    .clk(clk));
  INVx1_ASAP7_75t_R inv (.A(read_0), .Y(d));
  DFFHQNx1_ASAP7_75t_L capture (.CLK(clk), .D(d), .QN(data_out));
endmodule
