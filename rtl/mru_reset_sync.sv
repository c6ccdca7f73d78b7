// Reset synchronizer giving a functional reset synchronous to its domain.
module mru_reset_sync (
  input  logic clk,
  input  logic reset_n,      // asynchronous reset pin, active low
  input  logic scan_en,
  output logic reset
);

  logic release_n;
  logic sync_reset;
  logic [1:0] reset_pipe;

  // SYNCHRONIZER
  // The kit flops have an inverting output, so the first stage is set by
  // the pin and the second reset by it, which needs no inverter between.
  DFFASRHQNx1_ASAP7_75t_R u_sync_first (
    .CLK    (clk),
    .D      (1'b0),
    .SETN   (reset_n),
    .RESETN (1'b1),
    .QN     (release_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_sync_second (
    .CLK    (clk),
    .D      (release_n),
    .SETN   (1'b1),
    .RESETN (reset_n),
    .QN     (sync_reset)
  );

  // SYNCHRONOUS ASSERTION
  // Two plain flops delay the synchronizer output, so the functional
  // reset also asserts on a clock edge of the domain.
  always_ff @(posedge clk) begin
    reset_pipe <= {reset_pipe[0], sync_reset};
  end

  assign reset = reset_pipe[1] & ~scan_en;

endmodule
