// Completion merge whose mesh_cpl_valid has no reset, a broken case for the reset-state check.
module mru_completion (
  // CLOCK AND RESET
  input  logic                            core_clk,
  input  logic                            rst_core,

  // PATH STATE
  input  logic                            live_a,
  input  logic                            live_b,
  input  logic [15:0]                     ack_seq_a,
  input  logic [15:0]                     ack_seq_b,
  output logic                            merge_live_a,
  output logic                            merge_live_b,
  output logic [15:0]                     merge_ack_seq_a,
  output logic [15:0]                     merge_ack_seq_b,
  input  logic [15:0]                     mark_seq_a,
  input  logic [15:0]                     mark_seq_b,

  // TRACKER
  output logic [mru_pkg::INDEX_WIDTH-1:0] retire_index,
  input  logic [11:0]                     retire_tag,
  input  logic [16:0]                     retire_region,

  // COMPLETION
  output logic                            mesh_cpl_valid,
  input  logic                            mesh_cpl_ready,
  output logic [11:0]                     mesh_cpl_tag,

  // RETIRE
  output logic                            retire,
  output logic [15:0]                     retire_seq,
  output logic                            retire_report_valid,
  output logic [16:0]                     retire_report_region
);

  localparam int IW    = mru_pkg::INDEX_WIDTH;
  localparam int DEPTH = mru_pkg::TRACKER_DEPTH;

  localparam logic [IW-1:0] LAST_INDEX = IW'(DEPTH - 1);

  logic          live_a_q;
  logic          live_b_q;
  logic [15:0]   ack_a_q;
  logic [15:0]   ack_b_q;
  logic [15:0]   freed_a;
  logic [15:0]   freed_b;

  logic [15:0]   retire_seq_q;   // RETIRE, next line to complete
  logic [IW-1:0] retire_index_q;
  logic          room_a_q;       // FREED_A lies beyond RETIRE
  logic          room_b_q;
  logic [15:0]   room_a_keep;
  logic [15:0]   room_a_step;
  logic [15:0]   room_b_keep;
  logic [15:0]   room_b_step;

  // COPIES BESIDE THE MERGE
  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      live_a_q <= 1'b0;
      live_b_q <= 1'b0;
      ack_a_q  <= 16'd0;
      ack_b_q  <= 16'd0;
    end else begin
      live_a_q <= live_a;
      live_b_q <= live_b;
      ack_a_q  <= ack_seq_a;
      ack_b_q  <= ack_seq_b;
    end
  end

  assign merge_live_a    = live_a_q;
  assign merge_live_b    = live_b_q;
  assign merge_ack_seq_a = ack_a_q;
  assign merge_ack_seq_b = ack_b_q;

  // FREED POINTERS
  assign freed_a = live_a_q ? ack_a_q : mark_seq_a;
  assign freed_b = live_b_q ? ack_b_q : mark_seq_b;

  // ROOM AHEAD OF RETIRE
  // Both distances are formed before the retire decision, with and without the step, so the
  // decision only selects a registered bit. Distances are modulo 2^16 and never above DEPTH,
  // so bit 15 set means FREED is behind and gives no room.
  assign room_a_keep = freed_a - retire_seq_q;
  assign room_a_step = freed_a + ~retire_seq_q;
  assign room_b_keep = freed_b - retire_seq_q;
  assign room_b_step = freed_b + ~retire_seq_q;

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      room_a_q <= 1'b0;
      room_b_q <= 1'b0;
    end else if (retire) begin
      room_a_q <= (room_a_step != 16'd0) && !room_a_step[15];
      room_b_q <= (room_b_step != 16'd0) && !room_b_step[15];
    end else begin
      room_a_q <= (room_a_keep != 16'd0) && !room_a_keep[15];
      room_b_q <= (room_b_keep != 16'd0) && !room_b_keep[15];
    end
  end

  // RETIRE
  // The tracker read mux feeds the port register directly, so a line retires in the cycle
  // after both FREED pointers pass it.
  assign retire       = room_a_q && room_b_q && (!mesh_cpl_valid || mesh_cpl_ready);
  assign retire_index = retire_index_q;

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      retire_seq_q   <= 16'd0;
      retire_index_q <= '0;
    end else if (retire) begin
      retire_seq_q <= retire_seq_q + 16'd1;
      if (retire_index_q == LAST_INDEX) begin
        retire_index_q <= '0;
      end else begin
        retire_index_q <= retire_index_q + 1'b1;
      end
    end
  end

  assign retire_seq = retire_seq_q;

  // COMPLETION PORT
  // The reset of mesh_cpl_valid is left out, so the port leaves reset
  // unknown and stays so while mesh_cpl_ready is low.
  always_ff @(posedge core_clk) begin
    if (retire) begin
      mesh_cpl_valid <= 1'b1;
    end else if (mesh_cpl_ready) begin
      mesh_cpl_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (retire) begin
      mesh_cpl_tag <= retire_tag;
    end
  end

  // RETIRE REPORT
  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      retire_report_valid <= 1'b0;
    end else begin
      retire_report_valid <= retire;
    end
  end

  always_ff @(posedge core_clk) begin
    if (retire) begin
      retire_report_region <= retire_region;
    end
  end

endmodule
