// Behavioural models of the kit cells that the RTL instantiates, for the project's own simulations.

module INVx1_ASAP7_75t_R (
  input  A,
  output Y
);
  assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_R (
  input  A1,
  input  A2,
  input  B1,
  input  B2,
  output Y
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

// Enable latch is open while CLK is low, so it holds through the high phase.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;
endmodule

module DFFASRHQNx1_ASAP7_75t_R (
  input  CLK,
  input  D,
  input  RESETN,
  input  SETN,
  output QN
);
  reg state;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) begin
      state <= 1'b0;
    end else if (!SETN) begin
      state <= 1'b1;
    end else begin
      state <= D;
    end
  end

  assign QN = ~state;
endmodule
