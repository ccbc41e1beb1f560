module guymon_dcr (clk, tck, scan_en, scan_in, scan_out);
  input clk;
  input tck;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  wire held;

  SDFHx1_ASAP7_75t_L \u_core.chain_q[0]  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_L \u_core.chain_q[1]  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_L \u_core.chain_q[2]  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_L \u_core.chain_q[3]  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_L \u_core.chain_q[4]  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_L \u_core.chain_q[5]  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_L \u_core.chain_q[6]  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_L \u_core.chain_q[7]  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(scan_out[7]));
  SDFHx1_ASAP7_75t_L \u_core.chain_q[8]  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[8]), .QN(scan_out[8]));
  SDFHx1_ASAP7_75t_L \u_core.chain_q[9]  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[9]), .QN(scan_out[9]));
  SDFHx1_ASAP7_75t_L \u_core.chain_q[10]  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[10]), .QN(scan_out[10]));
  SDFHx1_ASAP7_75t_L \u_core.chain_q[11]  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[11]), .QN(scan_out[11]));
  SDFHx1_ASAP7_75t_L \u_core.chain_q[12]  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[12]), .QN(scan_out[12]));
  SDFHx1_ASAP7_75t_L \u_core.chain_q[13]  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[13]), .QN(scan_out[13]));
  SDFHx1_ASAP7_75t_L \u_core.chain_q[14]  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[14]), .QN(scan_out[14]));
  SDFHx1_ASAP7_75t_L \u_core.chain_q[15]  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[15]), .QN(scan_out[15]));
  DFFHQNx1_ASAP7_75t_L \u_tap.ir_q[0]  (.CLK(tck), .D(1'b0), .QN());
  DFFASRHQNx1_ASAP7_75t_L \u_regs.u_reset_sync.stage1_q  (.CLK(clk), .D(1'b1), .RESETN(1'b1), .SETN(1'b1), .QN());
  DFFHQNx1_ASAP7_75t_L \u_core_ctrl.held_q  (.CLK(clk), .D(1'b0), .QN(held));
endmodule
