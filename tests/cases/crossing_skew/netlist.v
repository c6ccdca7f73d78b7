module crossing_skew (
  input  clk_core,
  input  d,
  output q
);

  // The div2 clock runs through ten buffers, about 150 ps behind clk_core.
  BUFx2_ASAP7_75t_R u_div2_buffer_0 (.A(clk_core), .Y(div2_clock_0));
  BUFx2_ASAP7_75t_R u_div2_buffer_1 (.A(div2_clock_0), .Y(div2_clock_1));
  BUFx2_ASAP7_75t_R u_div2_buffer_2 (.A(div2_clock_1), .Y(div2_clock_2));
  BUFx2_ASAP7_75t_R u_div2_buffer_3 (.A(div2_clock_2), .Y(div2_clock_3));
  BUFx2_ASAP7_75t_R u_div2_buffer_4 (.A(div2_clock_3), .Y(div2_clock_4));
  BUFx2_ASAP7_75t_R u_div2_buffer_5 (.A(div2_clock_4), .Y(div2_clock_5));
  BUFx2_ASAP7_75t_R u_div2_buffer_6 (.A(div2_clock_5), .Y(div2_clock_6));
  BUFx2_ASAP7_75t_R u_div2_buffer_7 (.A(div2_clock_6), .Y(div2_clock_7));
  BUFx2_ASAP7_75t_R u_div2_buffer_8 (.A(div2_clock_7), .Y(div2_clock_8));
  BUFx2_ASAP7_75t_R u_div2_buffer_9 (.A(div2_clock_8), .Y(div2_clock_9));
  BUFx2_ASAP7_75t_R u_div4_buffer_0 (.A(clk_core), .Y(div4_clock_0));

  DFFHQNx1_ASAP7_75t_R u_core_0 (.CLK(clk_core), .D(d), .QN(core_0));
  DFFHQNx1_ASAP7_75t_R u_div2_a (.CLK(div2_clock_9), .D(core_0), .QN(div2_a));
  DFFHQNx1_ASAP7_75t_R u_div4_a (.CLK(div4_clock_0), .D(div2_a), .QN(div4_a));
  DFFHQNx1_ASAP7_75t_R u_core_1 (.CLK(clk_core), .D(div4_a), .QN(core_1));
  DFFHQNx1_ASAP7_75t_R u_div4_b (.CLK(div4_clock_0), .D(core_1), .QN(div4_b));
  DFFHQNx1_ASAP7_75t_R u_div2_b (.CLK(div2_clock_9), .D(div4_b), .QN(div2_b));
  DFFHQNx1_ASAP7_75t_R u_core_2 (.CLK(clk_core), .D(div2_b), .QN(q));

endmodule
