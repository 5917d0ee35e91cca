module txbf (core_clk, axi_clk, tone_valid, tone_ready, s_axi_arvalid, s_axi_arready);
 input core_clk;
 input axi_clk;
 input tone_valid;
 output tone_ready;
 input s_axi_arvalid;
 output s_axi_arready;

 wire valid_q;
 wire stage_q;
 wire arvalid_q;

 SDFHx1_ASAP7_75t_L valid_reg (.CLK(core_clk),
    .D(tone_valid),
    .SE(1'b0),
    .SI(1'b0),
    .QN(valid_q));
 SDFHx1_ASAP7_75t_L stage_reg (.CLK(core_clk),
    .D(valid_q),
    .SE(1'b0),
    .SI(1'b0),
    .QN(stage_q));
 SDFHx1_ASAP7_75t_L ready_reg (.CLK(core_clk),
    .D(stage_q),
    .SE(1'b0),
    .SI(1'b0),
    .QN(tone_ready));
 SDFHx1_ASAP7_75t_L arvalid_reg (.CLK(axi_clk),
    .D(s_axi_arvalid),
    .SE(1'b0),
    .SI(1'b0),
    .QN(arvalid_q));
 SDFHx1_ASAP7_75t_L arready_reg (.CLK(axi_clk),
    .D(arvalid_q),
    .SE(1'b0),
    .SI(1'b0),
    .QN(s_axi_arready));
endmodule
