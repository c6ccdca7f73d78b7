// Sideband receiver that takes path-state messages on clk_div4 and hands them to the core.
module mru_sideband_rx (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         div4_clk,
  input  logic         rst_core,
  input  logic         rst_core_next,   // core reset in the next core cycle
  input  logic         rst_core_early,  // core reset within two core cycles
  input  logic         rst_div2,
  input  logic         rst_div4,
  input  logic         rst_div4_next,   // div4 reset in the next div4 cycle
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

  logic       accept;
  logic       held_q;          // message accepted and not yet taken by the core
  logic       drop_q;          // core reset not yet seen by a div4 edge
  logic       core_closed_q;   // core reset within two core cycles of the last div4 edge
  logic [3:0] msg_code_q;
  logic       after_edge_q;    // first core cycle after a div4 edge
  logic       take;
  logic       taken_q;         // core took the held message in this div4 cycle
  logic       msg_known;

  // DIV4 PORT
  // A message stays in the message register until the core has taken it, and ready is low
  // meanwhile. A div4 reset does not empty the register, so a message accepted before it
  // reaches the path state. A core reset discards the path state, and a message that the
  // core has not taken goes with it: the drop flag holds the reset until a div4 edge has
  // seen it, however short the reset. A reset of all three domains at once also empties
  // the register, as at power-up. That term takes the early div4 view, because at power-up
  // the core reset may already have ended at the first div4 edge that sees the functional
  // div4 reset.
  assign sb_ready = !held_q && !core_closed_q && !rst_div4;
  assign accept   = sb_valid && sb_ready;

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      drop_q <= 1'b1;
    end else if (div4_edge_next) begin
      drop_q <= 1'b0;
    end
  end

  always_ff @(posedge div4_clk) begin
    if ((rst_div4_next && rst_div2 && rst_core) || drop_q) begin
      held_q <= 1'b0;
    end else if (accept) begin
      held_q <= 1'b1;
    end else if (taken_q) begin
      held_q <= 1'b0;
    end
  end

  always_ff @(posedge div4_clk) begin
    core_closed_q <= rst_core_early;
  end

  always_ff @(posedge div4_clk) begin
    if (accept) begin
      msg_code_q <= sb_data[31:28];
    end
  end

  // CORE CAPTURE
  // The core takes a held message in the first core cycle after a div4 edge, and only when
  // its reset is in force neither then nor in the next cycle, in which the path state
  // registers the message.
  assign msg_known = (msg_code_q == mru_pkg::SB_PATH_UP)
                  || (msg_code_q == mru_pkg::SB_PATH_DOWN)
                  || (msg_code_q == mru_pkg::SB_RETRAIN_START)
                  || (msg_code_q == mru_pkg::SB_RETRAIN_DONE);

  assign take = after_edge_q && held_q && !rst_core && !rst_core_next;

  always_ff @(posedge core_clk) begin
    after_edge_q <= div4_edge_next;
  end

  // The flag has no reset and is reloaded once per div4 cycle, because a core reset that
  // cleared it before the next div4 edge would let the core take the message twice.
  always_ff @(posedge core_clk) begin
    if (after_edge_q) begin
      taken_q <= take;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      sb_msg_valid  <= 1'b0;
      sb_code_error <= 1'b0;
    end else begin
      sb_msg_valid  <= take && msg_known;
      sb_code_error <= take && !msg_known;
    end
  end

  always_ff @(posedge core_clk) begin
    sb_msg_code <= msg_code_q;
  end

endmodule
