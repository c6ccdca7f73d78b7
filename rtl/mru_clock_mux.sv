// Clock root select between the functional clock and scan_clk.
module mru_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_en,
  output logic root_clk
);

  logic func_select;

  // The kit has no mux cell, so an AO22 with an inverted select serves.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (scan_en),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (func_clk),
    .A2 (func_select),
    .B1 (scan_clk),
    .B2 (scan_en),
    .Y  (root_clk)
  );

endmodule
