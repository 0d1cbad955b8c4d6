// Top whose chain 0 passes through a reset synchronizer

// The second stage of the core reset synchronizer is the last flop of chain
// 0, so a scan_en pulse inside the pin's reset would shift a chain bit into
// it. The other eleven synchronizer flops are off the chains, tied low.
module ftc_top (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;
 wire d, low;
 wire [15:0] link;
 wire [10:0] stage;

 TIELOx1_ASAP7_75t_R tie_data (.L(d));
 TIELOx1_ASAP7_75t_R tie_scan (.L(low));
 SDFHx1_ASAP7_75t_R \chain0[0]  (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(link[0]));
 SDFHx1_ASAP7_75t_R \u_core_reset/stage_q[1]$_SDFF_PN0_  (.CLK(clk), .D(d), .SE(scan_en), .SI(link[0]), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R \chain1[0]  (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(link[1]));
 SDFHx1_ASAP7_75t_R \chain1[1]  (.CLK(clk), .D(d), .SE(scan_en), .SI(link[1]), .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_R \chain2[0]  (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[2]), .QN(link[2]));
 SDFHx1_ASAP7_75t_R \chain2[1]  (.CLK(clk), .D(d), .SE(scan_en), .SI(link[2]), .QN(scan_out[2]));
 SDFHx1_ASAP7_75t_R \chain3[0]  (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[3]), .QN(link[3]));
 SDFHx1_ASAP7_75t_R \chain3[1]  (.CLK(clk), .D(d), .SE(scan_en), .SI(link[3]), .QN(scan_out[3]));
 SDFHx1_ASAP7_75t_R \chain4[0]  (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[4]), .QN(link[4]));
 SDFHx1_ASAP7_75t_R \chain4[1]  (.CLK(clk), .D(d), .SE(scan_en), .SI(link[4]), .QN(scan_out[4]));
 SDFHx1_ASAP7_75t_R \chain5[0]  (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[5]), .QN(link[5]));
 SDFHx1_ASAP7_75t_R \chain5[1]  (.CLK(clk), .D(d), .SE(scan_en), .SI(link[5]), .QN(scan_out[5]));
 SDFHx1_ASAP7_75t_R \chain6[0]  (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[6]), .QN(link[6]));
 SDFHx1_ASAP7_75t_R \chain6[1]  (.CLK(clk), .D(d), .SE(scan_en), .SI(link[6]), .QN(scan_out[6]));
 SDFHx1_ASAP7_75t_R \chain7[0]  (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[7]), .QN(link[7]));
 SDFHx1_ASAP7_75t_R \chain7[1]  (.CLK(clk), .D(d), .SE(scan_en), .SI(link[7]), .QN(scan_out[7]));
 SDFHx1_ASAP7_75t_R \chain8[0]  (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[8]), .QN(link[8]));
 SDFHx1_ASAP7_75t_R \chain8[1]  (.CLK(clk), .D(d), .SE(scan_en), .SI(link[8]), .QN(scan_out[8]));
 SDFHx1_ASAP7_75t_R \chain9[0]  (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[9]), .QN(link[9]));
 SDFHx1_ASAP7_75t_R \chain9[1]  (.CLK(clk), .D(d), .SE(scan_en), .SI(link[9]), .QN(scan_out[9]));
 SDFHx1_ASAP7_75t_R \chain10[0]  (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[10]), .QN(link[10]));
 SDFHx1_ASAP7_75t_R \chain10[1]  (.CLK(clk), .D(d), .SE(scan_en), .SI(link[10]), .QN(scan_out[10]));
 SDFHx1_ASAP7_75t_R \chain11[0]  (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[11]), .QN(link[11]));
 SDFHx1_ASAP7_75t_R \chain11[1]  (.CLK(clk), .D(d), .SE(scan_en), .SI(link[11]), .QN(scan_out[11]));
 SDFHx1_ASAP7_75t_R \chain12[0]  (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[12]), .QN(link[12]));
 SDFHx1_ASAP7_75t_R \chain12[1]  (.CLK(clk), .D(d), .SE(scan_en), .SI(link[12]), .QN(scan_out[12]));
 SDFHx1_ASAP7_75t_R \chain13[0]  (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[13]), .QN(link[13]));
 SDFHx1_ASAP7_75t_R \chain13[1]  (.CLK(clk), .D(d), .SE(scan_en), .SI(link[13]), .QN(scan_out[13]));
 SDFHx1_ASAP7_75t_R \chain14[0]  (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[14]), .QN(link[14]));
 SDFHx1_ASAP7_75t_R \chain14[1]  (.CLK(clk), .D(d), .SE(scan_en), .SI(link[14]), .QN(scan_out[14]));
 SDFHx1_ASAP7_75t_R \chain15[0]  (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[15]), .QN(link[15]));
 SDFHx1_ASAP7_75t_R \chain15[1]  (.CLK(clk), .D(d), .SE(scan_en), .SI(link[15]), .QN(scan_out[15]));
 SDFHx1_ASAP7_75t_R \u_core_reset/stage_q[0]$_DFF_P_  (.CLK(clk), .D(d), .SE(low), .SI(low), .QN(stage[0]));
 SDFHx1_ASAP7_75t_R \u_core_reset/stage_q[2]$_DFF_P_  (.CLK(clk), .D(d), .SE(low), .SI(low), .QN(stage[1]));
 SDFHx1_ASAP7_75t_R \u_apb_reset/stage_q[0]$_DFF_P_  (.CLK(clk), .D(d), .SE(low), .SI(low), .QN(stage[2]));
 SDFHx1_ASAP7_75t_R \u_apb_reset/stage_q[1]$_DFF_P_  (.CLK(clk), .D(d), .SE(low), .SI(low), .QN(stage[3]));
 SDFHx1_ASAP7_75t_R \u_apb_reset/stage_q[2]$_DFF_P_  (.CLK(clk), .D(d), .SE(low), .SI(low), .QN(stage[4]));
 SDFHx1_ASAP7_75t_R \u_core_reset_apb/stage_q[0]$_DFF_P_  (.CLK(clk), .D(d), .SE(low), .SI(low), .QN(stage[5]));
 SDFHx1_ASAP7_75t_R \u_core_reset_apb/stage_q[1]$_DFF_P_  (.CLK(clk), .D(d), .SE(low), .SI(low), .QN(stage[6]));
 SDFHx1_ASAP7_75t_R \u_core_reset_apb/stage_q[2]$_DFF_P_  (.CLK(clk), .D(d), .SE(low), .SI(low), .QN(stage[7]));
 SDFHx1_ASAP7_75t_R \u_apb_reset_core/stage_q[0]$_DFF_P_  (.CLK(clk), .D(d), .SE(low), .SI(low), .QN(stage[8]));
 SDFHx1_ASAP7_75t_R \u_apb_reset_core/stage_q[1]$_DFF_P_  (.CLK(clk), .D(d), .SE(low), .SI(low), .QN(stage[9]));
 SDFHx1_ASAP7_75t_R \u_apb_reset_core/stage_q[2]$_DFF_P_  (.CLK(clk), .D(d), .SE(low), .SI(low), .QN(stage[10]));
endmodule
