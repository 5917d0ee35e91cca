module txbf (core_clk, axi_clk, scan_en, scan_mode, scan_in, scan_out);
 input core_clk;
 input axi_clk;
 input scan_en;
 input scan_mode;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire c0_q0;
 wire c0_q1;
 wire c1_q0;
 wire c1_q1;
 wire c2_q0;
 wire c2_buffered;
 wire c2_q1;
 wire c3_q0;
 wire c3_q1;
 wire c4_q0;
 wire c4_inverted;
 wire c4_q1;
 wire c5_q0;
 wire c5_q1;
 wire c6_q0;
 wire c6_q1;
 wire c7_q0;
 wire c7_q1;
 wire c5_floating;

 SDFHx1_ASAP7_75t_L c0_flop0 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(c0_q0));
 SDFHx1_ASAP7_75t_L c0_flop1 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(c0_q0),
    .QN(c0_q1));
 SDFHx1_ASAP7_75t_L c1_flop0 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(c1_q0));
 SDFHx1_ASAP7_75t_L c1_flop1 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(c1_q0),
    .QN(c1_q1));
 SDFHx1_ASAP7_75t_L c2_flop0 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[2]),
    .QN(c2_q0));
 BUFx2_ASAP7_75t_R c2_buffer (.A(c2_q0),
    .Y(c2_buffered));
 SDFHx1_ASAP7_75t_L c2_flop1 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(c2_buffered),
    .QN(c2_q1));
 SDFHx1_ASAP7_75t_L c3_flop0 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[3]),
    .QN(c3_q0));
 SDFHx1_ASAP7_75t_L c3_flop1 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(c3_q0),
    .QN(c3_q1));
 SDFHx1_ASAP7_75t_L c4_flop0 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[4]),
    .QN(c4_q0));
 INVx1_ASAP7_75t_R c4_inverter (.A(c4_q0),
    .Y(c4_inverted));
 SDFHx1_ASAP7_75t_L c4_flop1 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(c4_inverted),
    .QN(c4_q1));
 SDFHx1_ASAP7_75t_L c5_flop0 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[5]),
    .QN(c5_q0));
 SDFHx1_ASAP7_75t_L c5_flop1 (.CLK(core_clk),
    .D(c5_floating),
    .SE(1'b0),
    .SI(c5_q0),
    .QN(c5_q1));
 SDFHx1_ASAP7_75t_L c6_flop0 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[6]),
    .QN(c6_q0));
 SDFHx1_ASAP7_75t_L c6_flop1 (.CLK(core_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(c6_q0),
    .QN(c6_q1));
 SDFHx1_ASAP7_75t_L c7_flop0 (.CLK(axi_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[7]),
    .QN(c7_q0));
 SDFHx1_ASAP7_75t_L c7_flop1 (.CLK(axi_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(c7_q0),
    .QN(c7_q1));

 assign scan_out[0] = c0_q1;
 assign scan_out[1] = c1_q1;
 assign scan_out[2] = c2_q1;
 assign scan_out[3] = c3_q1;
 assign scan_out[4] = c4_q1;
 assign scan_out[5] = c5_q1;
 assign scan_out[6] = c6_q1;
 assign scan_out[7] = c7_q1;
endmodule
