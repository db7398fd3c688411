module hold_small (clk,
    rst_n,
    scan_en,
    scan_in,
    data_in,
    data_out);
 input clk;
 input rst_n;
 input scan_en;
 input scan_in;
 input [1:0] data_in;
 output data_out;

 wire in_0;
 wire in_1;
 wire h_0;
 wire h_1;
 wire h_2;
 wire h_3;
 wire h_4;
 wire h_5;
 wire h_6;
 wire q_0;
 wire q_1;
 wire q_2;
 wire n_0;
 wire reset_hold0;
 wire rst_a;
 wire rst_b;
 wire sync_q;

 BUFx2_ASAP7_75t_L input1 (.A(data_in[0]),
    .Y(in_0));
 BUFx2_ASAP7_75t_R hold1 (.A(in_0),
    .Y(h_0));
 BUFx4_ASAP7_75t_R hold2 (.A(h_0),
    .Y(h_1));
 SDFHx1_ASAP7_75t_L \u_port.data[0]$_DFF_P_  (.CLK(clk),
    .D(h_1),
    .QN(q_0),
    .SE(scan_en),
    .SI(h_2));
 BUFx2_ASAP7_75t_R hold3 (.A(scan_in),
    .Y(h_2));
 BUFx2_ASAP7_75t_R hold4 (.A(data_in[1]),
    .Y(in_1));
 SDFHx1_ASAP7_75t_L \u_port.data[1]$_DFF_P_  (.CLK(clk),
    .D(in_1),
    .QN(q_1),
    .SE(scan_en),
    .SI(h_3));
 BUFx2_ASAP7_75t_R hold5 (.A(q_0),
    .Y(h_3));
 NAND2xp5_ASAP7_75t_L _1_ (.A(q_0),
    .B(h_4),
    .Y(n_0));
 BUFx2_ASAP7_75t_R hold6 (.A(q_1),
    .Y(h_4));
 SDFHx1_ASAP7_75t_L \u_core.state$_DFF_P_  (.CLK(clk),
    .D(h_5),
    .QN(q_2),
    .SE(scan_en),
    .SI(q_1));
 BUFx2_ASAP7_75t_R hold7 (.A(n_0),
    .Y(h_5));
 INVx1_ASAP7_75t_L rebuffer1 (.A(rst_n),
    .Y(rst_b));
 INVx1_ASAP7_75t_L rebuffer2 (.A(rst_b),
    .Y(rst_a));
 BUFx2_ASAP7_75t_R reset_hold1 (.A(rst_a),
    .Y(reset_hold0));
 DFFHQNx1_ASAP7_75t_L \u_reset.sync_stage1$_DFF_P_  (.CLK(clk),
    .D(reset_hold0),
    .QN(sync_q));
 INVx1_ASAP7_75t_L _2_ (.A(q_2),
    .Y(h_6));
 assign data_out = h_6;
endmodule
