// Small adp for tests/test_capture_sim.py: register file read bits to a D, a D that scan_mode blocks, a gated
// register behind a lockup latch and an apb_pclk register
module adp (clk, rst_n, apb_pclk, apb_presetn, apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata, apb_prdata, apb_pready, apb_pslverr, est_in_valid, est_in_data, est_in_side, est_out_valid, est_out_data, est_out_side, pred_in_valid, pred_in_data, pred_in_side, pred_out_valid, pred_out_data, pred_out_side, scan_en, scan_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input apb_pclk;
  input apb_presetn;
  input [7:0] apb_paddr;
  input apb_psel;
  input apb_penable;
  input apb_pwrite;
  input [31:0] apb_pwdata;
  output [31:0] apb_prdata;
  output apb_pready;
  output apb_pslverr;
  input est_in_valid;
  input [63:0] est_in_data;
  input [19:0] est_in_side;
  output est_out_valid;
  output [63:0] est_out_data;
  output [19:0] est_out_side;
  input pred_in_valid;
  input [63:0] pred_in_data;
  input [19:0] pred_in_side;
  output pred_out_valid;
  output [63:0] pred_out_data;
  output [19:0] pred_out_side;
  input scan_en;
  input scan_mode;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire first_2, first_3, first_4, first_5, first_6;
  wire read_0, read_1, read_2, test_off, d_capture, d_blocked, d_gated, d_sample, tie_high, gclk, q_capture, q_blocked, q_plain_0, q_plain_1, lockup_1, q_gated, q_sample;

  fakeregfile_32x46 \u_mem.u_macro  (.rdata_out({read_2, read_1, read_0}), .wclk(clk), .rclk(clk), .wen_in(1'b1),
    .ren_in(1'b1), .waddr_in(5'd0), .raddr_in(5'd0), .wdata_in(46'd0), .wmask_in(46'h3fffffffffff));
  TIEHIx1_ASAP7_75t_L tie (.H(tie_high));

  XOR2xp5_ASAP7_75t_R xor_0 (.A(read_0), .B(est_in_valid), .Y(d_capture));
  SDFHx1_ASAP7_75t_L \u_core.capture  (.CLK(clk), .D(d_capture), .SE(scan_en), .SI(scan_in[0]), .QN(q_capture));
  INVx1_ASAP7_75t_R test_inv (.A(scan_mode), .Y(test_off));
  AND2x2_ASAP7_75t_R and_1 (.A(read_1), .B(test_off), .Y(d_blocked));
  SDFHx1_ASAP7_75t_L \u_core.blocked  (.CLK(clk), .D(d_blocked), .SE(scan_en), .SI(q_capture), .QN(q_blocked));
  SDFHx1_ASAP7_75t_L \u_core.plain_0  (.CLK(clk), .D(q_capture), .SE(scan_en), .SI(q_blocked), .QN(q_plain_0));
  BUFx2_ASAP7_75t_L out_0 (.A(q_plain_0), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_L \u_core.plain_1  (.CLK(clk), .D(q_plain_0), .SE(scan_en), .SI(scan_in[1]), .QN(q_plain_1));
  DLLx1_ASAP7_75t_L lockup (.CLK(clk), .D(q_plain_1), .Q(lockup_1));
  ICGx1_ASAP7_75t_L \u_gated.gate  (.ENA(tie_high), .SE(scan_en), .CLK(clk), .GCLK(gclk));
  OR2x2_ASAP7_75t_R or_1 (.A(read_1), .B(est_in_valid), .Y(d_gated));
  SDFHx1_ASAP7_75t_L \u_gated.sample  (.CLK(gclk), .D(d_gated), .SE(scan_en), .SI(lockup_1), .QN(q_gated));
  INVx1_ASAP7_75t_R out_1 (.A(q_gated), .Y(scan_out[1]));

  SDFHx1_ASAP7_75t_L \u_chain.first_2  (.CLK(clk), .D(q_plain_1), .SE(scan_en), .SI(scan_in[2]), .QN(first_2));
  SDFHx1_ASAP7_75t_L \u_chain.second_2  (.CLK(clk), .D(first_2), .SE(scan_en), .SI(first_2), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_L \u_chain.first_3  (.CLK(clk), .D(q_plain_1), .SE(scan_en), .SI(scan_in[3]), .QN(first_3));
  SDFHx1_ASAP7_75t_L \u_chain.second_3  (.CLK(clk), .D(first_3), .SE(scan_en), .SI(first_3), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_L \u_chain.first_4  (.CLK(clk), .D(q_plain_1), .SE(scan_en), .SI(scan_in[4]), .QN(first_4));
  SDFHx1_ASAP7_75t_L \u_chain.second_4  (.CLK(clk), .D(first_4), .SE(scan_en), .SI(first_4), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_L \u_chain.first_5  (.CLK(clk), .D(q_plain_1), .SE(scan_en), .SI(scan_in[5]), .QN(first_5));
  SDFHx1_ASAP7_75t_L \u_chain.second_5  (.CLK(clk), .D(first_5), .SE(scan_en), .SI(first_5), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_L \u_chain.first_6  (.CLK(clk), .D(q_plain_1), .SE(scan_en), .SI(scan_in[6]), .QN(first_6));
  SDFHx1_ASAP7_75t_L \u_chain.second_6  (.CLK(clk), .D(first_6), .SE(scan_en), .SI(first_6), .QN(scan_out[6]));

  BUFx2_ASAP7_75t_R buf_2 (.A(read_2), .Y(d_sample));
  SDFHx1_ASAP7_75t_L \u_apb.sample  (.CLK(apb_pclk), .D(d_sample), .SE(scan_en), .SI(scan_in[7]), .QN(q_sample));
  SDFHx1_ASAP7_75t_L \u_apb.plain_7  (.CLK(apb_pclk), .D(apb_psel), .SE(scan_en), .SI(q_sample), .QN(scan_out[7]));
endmodule
