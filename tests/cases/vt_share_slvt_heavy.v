module txbf (core_clk, axi_clk, tone_valid, tone_ready);
 input core_clk;
 input axi_clk;
 input tone_valid;
 output tone_ready;

 wire clock_buffered;
 wire valid_q;
 wire ready_d;
 wire ready_buffered;

 BUFx4_ASAP7_75t_R clock_buffer (.A(core_clk),
    .Y(clock_buffered));
 DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(clock_buffered),
    .D(tone_valid),
    .QN(valid_q));
 INVx1_ASAP7_75t_SL ready_inverter (.A(valid_q),
    .Y(ready_d));
 BUFx2_ASAP7_75t_SL ready_buffer (.A(ready_d),
    .Y(ready_buffered));
 DFFHQNx1_ASAP7_75t_L ready_reg (.CLK(axi_clk),
    .D(ready_buffered),
    .QN(tone_ready));
 TAPCELL_ASAP7_75t_R tap_0 ();
 FILLER_ASAP7_75t_R fill_0 ();
endmodule
