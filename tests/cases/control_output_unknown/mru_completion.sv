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
  output logic                            retire_fetch,
  input  logic [11:0]                     retire_tag,
  input  logic [16:0]                     retire_region,

  // COMPLETION
  output logic                            mesh_cpl_valid,
  input  logic                            mesh_cpl_ready,
  output logic [11:0]                     mesh_cpl_tag,

  // RETIRE
  output logic                            retire,
  output logic [15:0]                     retire_seq,
  output logic                            retire_step,
  output logic                            retire_report_valid,
  output logic [16:0]                     retire_report_region
);

  localparam int BUFFERS = 3;                     // tags between the tracker and the port

  logic          live_a_q;
  logic          live_b_q;
  logic          merge_live_a_q; // copy for the log and the resync walker
  logic          merge_live_b_q;
  logic [15:0]   ack_a_q;
  logic [15:0]   ack_b_q;

  // FETCH
  logic [15:0]   read_seq_q;     // next line to fetch from the tracker
  logic [15:0]   read_next_q;    // read_seq_q + 1
  logic          room_a_q;       // FREED_A lies beyond the read pointer
  logic          room_b_q;
  logic signed [15:0] distance_ack_a;
  logic signed [15:0] distance_ack_b;
  logic signed [15:0] distance_mark_a;
  logic signed [15:0] distance_mark_b;
  logic          keep_ack_a;     // room before and after this cycle's fetch
  logic          keep_ack_b;
  logic          keep_mark_a;
  logic          keep_mark_b;
  logic          step_ack_a;
  logic          step_ack_b;
  logic          step_mark_a;
  logic          step_mark_b;
  logic          space;          // a buffer is free for every line in flight
  logic          fetch;
  logic          fetched_q;      // the tracker shows the fetched entry this cycle
  logic          space_fetched_q; // copy of fetched_q for the fetch decision
  logic          retire_q;       // copy of fetched_q for the sequencer
  logic          step_q;         // copy of fetched_q for the walker's RETIRE

  logic [15:0]   retire_seq_q;   // RETIRE, next line to complete

  // COMPLETION BUFFER
  logic [1:0]                 count_q;
  logic [1:0]                 count_next;
  logic                       pop;
  logic [BUFFERS-1:0][11:0]   buffer_q;   // oldest first, entry 0 on the port

  // COPIES BESIDE THE MERGE
  // The path state is registered twice, so the merge's own copy is not loaded by the mark
  // walkers' resets.
  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      live_a_q       <= 1'b0;
      live_b_q       <= 1'b0;
      merge_live_a_q <= 1'b0;
      merge_live_b_q <= 1'b0;
      ack_a_q        <= 16'd0;
      ack_b_q        <= 16'd0;
    end else begin
      live_a_q       <= live_a;
      live_b_q       <= live_b;
      merge_live_a_q <= live_a;
      merge_live_b_q <= live_b;
      ack_a_q        <= ack_seq_a;
      ack_b_q        <= ack_seq_b;
    end
  end

  assign merge_live_a    = merge_live_a_q;
  assign merge_live_b    = merge_live_b_q;
  assign merge_ack_seq_a = ack_a_q;
  assign merge_ack_seq_b = ack_b_q;

  // ROOM AHEAD OF THE READ POINTER
  // FREED_p is the ACK copy while p is live and MARK_p otherwise. The distance to the read
  // pointer is formed from both and the path state picks the result, with and without this
  // cycle's fetch, so the decision only selects a registered bit. Distances are modulo 2^16 and
  // never above DEPTH + 1, so a negative one means FREED is behind and gives no room.
  assign distance_ack_a  = ack_a_q - read_seq_q;
  assign distance_ack_b  = ack_b_q - read_seq_q;
  assign distance_mark_a = mark_seq_a - read_seq_q;
  assign distance_mark_b = mark_seq_b - read_seq_q;

  assign keep_ack_a  = (ack_a_q != read_seq_q) && (distance_ack_a >= 16'sd0);
  assign keep_ack_b  = (ack_b_q != read_seq_q) && (distance_ack_b >= 16'sd0);
  assign keep_mark_a = (mark_seq_a != read_seq_q) && (distance_mark_a >= 16'sd0);
  assign keep_mark_b = (mark_seq_b != read_seq_q) && (distance_mark_b >= 16'sd0);
  assign step_ack_a  = keep_ack_a && (ack_a_q != read_next_q);
  assign step_ack_b  = keep_ack_b && (ack_b_q != read_next_q);
  assign step_mark_a = keep_mark_a && (mark_seq_a != read_next_q);
  assign step_mark_b = keep_mark_b && (mark_seq_b != read_next_q);

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      room_a_q <= 1'b0;
      room_b_q <= 1'b0;
    end else if (fetch) begin
      room_a_q <= live_a_q ? step_ack_a : step_mark_a;
      room_b_q <= live_b_q ? step_ack_b : step_mark_b;
    end else begin
      room_a_q <= live_a_q ? keep_ack_a : keep_mark_a;
      room_b_q <= live_b_q ? keep_ack_b : keep_mark_b;
    end
  end

  // FETCH
  // A fetch is made only when the buffer holds room for it and for the line still on the
  // tracker port, without counting this cycle's pop, so mesh_cpl_ready reaches no pointer.
  // Three buffers keep one completion per cycle with ready high.
  assign space = (count_q == 2'd0)
              || (count_q == 2'd1)
              || ((count_q == 2'd2) && !space_fetched_q);
  assign fetch = room_a_q && room_b_q && space;

  // The tracker keeps the read pointer itself and steps it on each fetch, so the entry of a
  // fetch is on its port in the cycle after the fetch.
  assign retire_fetch = fetch;

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      read_seq_q      <= 16'd0;
      read_next_q     <= 16'd1;
      fetched_q       <= 1'b0;
      space_fetched_q <= 1'b0;
      retire_q        <= 1'b0;
      step_q          <= 1'b0;
    end else begin
      fetched_q       <= fetch;
      space_fetched_q <= fetch;
      retire_q        <= fetch;
      step_q          <= fetch;
      if (fetch) begin
        read_seq_q  <= read_next_q;
        read_next_q <= read_next_q + 16'd1;
      end
    end
  end

  // RETIRE
  // A line retires in the cycle its entry reaches the buffer, one cycle after the fetch. The
  // fetch flag is registered four times, so the buffer, the next fetch, the sequencer and the
  // resync walker do not share one loaded flop.
  assign retire      = retire_q;
  assign retire_step = step_q;

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      retire_seq_q        <= 16'd0;
      retire_report_valid <= 1'b0;
    end else begin
      retire_report_valid <= fetched_q;
      if (fetched_q) begin
        retire_seq_q <= retire_seq_q + 16'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (fetched_q) begin
      retire_report_region <= retire_region;
    end
  end

  assign retire_seq = retire_seq_q;

  // COMPLETION BUFFER
  assign pop        = mesh_cpl_valid && mesh_cpl_ready;
  assign count_next = count_q + {1'b0, fetched_q} - {1'b0, pop};

  // The reset of mesh_cpl_valid is left out, so the port stays unknown
  // through the reset.
  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      count_q        <= 2'd0;
    end else begin
      count_q        <= count_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_core) begin
      mesh_cpl_valid <= (count_next != 2'd0);
    end
  end

  // The arriving tag passes a single multiplexer, because the tracker read is the late input.
  for (genvar slot = 0; slot < BUFFERS; slot++) begin : g_buffer
    logic arrive;

    assign arrive = fetched_q && (pop ? (count_q == 2'(slot + 1)) : (count_q == 2'(slot)));

    always_ff @(posedge core_clk) begin
      if (arrive) begin
        buffer_q[slot] <= retire_tag;
      end else if (pop && (slot < BUFFERS - 1)) begin
        buffer_q[slot] <= buffer_q[(slot + 1) % BUFFERS];
      end
    end
  end

  assign mesh_cpl_tag = buffer_q[0];

endmodule
