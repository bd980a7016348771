// Small adp for tests/test_capture_masks.py: SRAM read bits to a D, an SI, an SE, a clock gate enable and an output
module adp (clk, scan_en, scan_mode, scan_in, data_in, data_out, scan_out);
  input clk;
  input scan_en;
  input scan_mode;
  input [1:0] scan_in;
  input data_in;
  output [1:0] data_out;
  output scan_out;
  wire read_0, read_1, read_2, read_3, read_4;
  wire d_and, d_load, q_capture, q_shift, q_enable, si_1, se_2, ena, gclk, gclk_buf, tie_low, q_gated;

  fakeram7_256x32 \u_mem.u_macro  (.rd_out({read_4, read_3, read_2, read_1, read_0}), .wd_in({data_in, 1'b0}),
    .addr_in({d_load, scan_mode}), .we_in(scan_en), .ce_in(1'b1), .clk(clk));
  TIELOx1_ASAP7_75t_L tie (.L(tie_low));

  AND2x2_ASAP7_75t_R and_0 (.A(read_0), .B(data_in), .Y(d_and));
  INVx1_ASAP7_75t_R inv_0 (.A(d_and), .Y(d_load));
  SDFHx1_ASAP7_75t_L \u_core.capture  (.CLK(clk), .D(d_load), .SE(scan_en), .SI(scan_in[0]), .QN(q_capture));

  BUFx2_ASAP7_75t_R buf_1 (.A(read_1), .Y(si_1));
  SDFHx1_ASAP7_75t_L shift_only (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(si_1), .QN(q_shift));

  OR2x2_ASAP7_75t_R or_2 (.A(scan_en), .B(read_2), .Y(se_2));
  SDFHx1_ASAP7_75t_L enable_only (.CLK(clk), .D(data_in), .SE(se_2), .SI(q_shift), .QN(q_enable));

  NAND2xp5_ASAP7_75t_R nand_3 (.A(read_3), .B(scan_mode), .Y(ena));
  ICGx1_ASAP7_75t_L gate (.ENA(ena), .SE(scan_en), .CLK(clk), .GCLK(gclk));
  BUFx4_ASAP7_75t_R clock_buffer (.A(gclk), .Y(gclk_buf));
  SDFHx1_ASAP7_75t_L gated_0 (.CLK(gclk_buf), .D(data_in), .SE(scan_en), .SI(q_capture), .QN(q_gated));
  DFFHQNx1_ASAP7_75t_L gated_1 (.CLK(gclk), .D(q_gated), .QN(scan_out));

  XOR2xp5_ASAP7_75t_R xor_4 (.A(read_4), .B(data_in), .Y(data_out[1]));
  SDFHx1_ASAP7_75t_L free (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .QN(data_out[0]));
endmodule
