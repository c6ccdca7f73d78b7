// Sideband receiver that takes path-state messages on clk_div4 and hands them to the core.
module mru_sideband_rx (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         div4_clk,
  input  logic         rst_core,
  input  logic         rst_div4,
  input  logic         div4_edge_next,

  // SIDEBAND PORT
  input  logic         sb_valid,
  output logic         sb_ready,
  input  logic [31:0]  sb_data,

  // CORE SIDE
  output logic         sb_msg_valid,
  output logic [3:0]   sb_msg_code,
  output logic         sb_code_error
);

  logic       core_ready_q;    // core out of reset at the last div4 edge
  logic       msg_valid_q;
  logic [3:0] msg_code_q;
  logic       after_edge_q;    // first core cycle after a div4 edge
  logic       msg_known;

  // DIV4 PORT
  // The core reset is sampled on clk_div4, so ready falls at the first div4 edge after it is
  // asserted. The div4 reset gates ready directly because both are div4 registers.
  assign sb_ready = core_ready_q && !rst_div4;

  always_ff @(posedge div4_clk) begin
    core_ready_q <= !rst_core;
  end

  always_ff @(posedge div4_clk) begin
    if (rst_div4) begin
      msg_valid_q <= 1'b0;
    end else begin
      msg_valid_q <= sb_valid && sb_ready;
    end
  end

  always_ff @(posedge div4_clk) begin
    if (sb_valid && sb_ready) begin
      msg_code_q <= sb_data[31:28];
    end
  end

  // CORE CAPTURE
  assign msg_known = (msg_code_q == mru_pkg::SB_PATH_UP)
                  || (msg_code_q == mru_pkg::SB_PATH_DOWN)
                  || (msg_code_q == mru_pkg::SB_RETRAIN_START)
                  || (msg_code_q == mru_pkg::SB_RETRAIN_DONE);

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      after_edge_q  <= 1'b0;
      sb_msg_valid  <= 1'b0;
      sb_code_error <= 1'b0;
    end else begin
      after_edge_q  <= div4_edge_next;
      sb_msg_valid  <= after_edge_q && msg_valid_q && msg_known;
      sb_code_error <= after_edge_q && msg_valid_q && !msg_known;
    end
  end

  always_ff @(posedge core_clk) begin
    sb_msg_code <= msg_code_q;
  end

endmodule
