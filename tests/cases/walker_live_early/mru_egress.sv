// deliberate test bug: path egress of the release 2.0 copy that goes live without waiting for
// its mark walker to reach HEAD, so the walker can still have a tracker read in flight.
module mru_egress (
  // CLOCKS AND RESETS
  input  logic          core_clk,
  input  logic          div2_clk,
  input  logic          rst_core,
  input  logic          rst_core_early,  // core reset within two core cycles
  input  logic          rst_div2,
  input  logic          rst_div2_next,   // div2 reset in the next div2 cycle
  input  logic          div2_edge_next,

  // DISTRIBUTION
  input  logic          dist_valid,
  input  logic [15:0]   dist_seq,
  input  logic [511:0]  dist_data,
  input  logic [63:0]   dist_be,
  input  logic [47:0]   dist_hdr,

  // SIDEBAND MESSAGE
  input  logic          sb_msg_valid,
  input  logic [3:0]    sb_msg_code,

  // ALLOCATION AND MARKING
  input  logic [15:0]   head_seq,
  input  logic          pipe_empty,
  input  logic          mark_caught_up,
  output logic          up_request,

  // PATH STATUS
  output logic [1:0]    path_state,
  output logic          live,
  output logic [15:0]   ack_seq,         // next unacknowledged G
  output logic [15:0]   path_ack_seq,    // ACK in path numbers
  output logic [15:0]   path_issue_seq,  // ISSUE in path numbers
  output logic          ack_range_error,

  // FLIT PORT
  output logic          flit_valid,
  input  logic          flit_ready,
  output logic [639:0]  flit_data,

  // ACK PORT
  input  logic          ack_in_valid,
  input  logic [15:0]   ack_in_seq
);

  // PATH STATE
  logic [1:0]   state_q;
  logic [1:0]   state_next;
  logic [3:0]   settle_q;         // cycles since the stall request rose
  logic [15:0]  head_q;
  logic         pipe_empty_q;
  logic         mark_caught_up_q;
  logic         hold_q;           // div2 reset seen in the core

  logic         msg_up;
  logic         msg_down;
  logic         msg_retrain;
  logic         msg_done;
  logic         path_live;
  logic         go_live;
  logic         leave;
  logic         rewind;

  // POINTERS
  logic [15:0]  base_q;
  logic [15:0]  ack_q;
  logic [15:0]  ack_number_q;     // path number of the newest line acknowledged, ACK - BASE - 1
  logic [15:0]  issue_q;
  logic [15:0]  sent_q;           // one past the newest line loaded since going live
  logic [15:0]  written_q;

  // WRITE REGISTER
  logic         write_valid_q;
  logic [15:0]  write_seq_q;
  logic [15:0]  write_number_q;   // path number of the next line distributed
  logic [639:0] write_line_q;     // flit layout with the path number on top

  // READ
  logic         phase_read;       // SRAM address of a read goes out in this cycle
  logic         phase_write;
  logic         advance;
  logic [15:0]  issue_now;
  logic [15:0]  lead_hold;        // G_ack + 1 - ISSUE
  logic [15:0]  lead_step;        // G_ack + 1 - (ISSUE + 1)
  logic         passes_hold;
  logic         passes_step;
  logic         read_go;
  logic         read_cancel;
  logic         read_pending_q;   // flit register loads at the coming div2 edge
  logic         read_current_q;   // a landing of this read moves ISSUE
  logic [15:0]  read_seq_q;

  // ACK PIPELINE
  logic         ack_raw_valid_q;
  logic [15:0]  ack_raw_seq_q;
  logic         ack_check_valid_q;
  logic [15:0]  ack_next_q;       // G_ack + 1
  logic [15:0]  ack_gap_q;        // G_ack + 1 - ACK
  logic [15:0]  sent_gap_q;       // SENT - ACK
  logic         ack_check;
  logic         ack_in_range;
  logic         ack_take;
  logic         ack_passes;
  logic [15:0]  ack_now;

  // SRAM PORTS
  logic         sram_ce;
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic [639:0] sram_rdata;

  // DIV2 DOMAIN
  logic         port_closed;      // a reset is in force in the coming div2 cycle
  logic         flit_load;
  logic         landed_q;
  logic         ack_port_valid_q;
  logic [15:0]  ack_port_seq_q;

  // SLOT PHASE
  // The macro latches a read at the core edge before a div2 edge and holds rd_out only through
  // the following cycle, which ends on the div2 edge that loads the flit register. Writes are
  // latched on the div2 edge itself.
  assign phase_write = div2_edge_next;
  assign phase_read  = !div2_edge_next;

  // MESSAGES
  assign msg_up      = sb_msg_valid && (sb_msg_code == mru_pkg::SB_PATH_UP);
  assign msg_down    = sb_msg_valid && (sb_msg_code == mru_pkg::SB_PATH_DOWN);
  assign msg_retrain = sb_msg_valid && (sb_msg_code == mru_pkg::SB_RETRAIN_START);
  assign msg_done    = sb_msg_valid && (sb_msg_code == mru_pkg::SB_RETRAIN_DONE);

  // PATH STATE MACHINE
  assign path_live = state_q[1];
  assign go_live   = (state_q == mru_pkg::STATE_UP_WAIT)
                  && !msg_down
                  && (settle_q == 4'hF)
                  && pipe_empty_q
                  && (written_q == head_q);
  assign leave     = path_live && msg_down;
  // A retrain that starts while the path waits to go live is not seen, so its
  // RETRAIN_DONE in LIVE rewinds too, for flits the link dropped meanwhile.
  assign rewind    = hold_q || (path_live && msg_retrain) || ((state_q == mru_pkg::STATE_LIVE) && msg_done);

  always_comb begin
    state_next = state_q;
    case (state_q)
      mru_pkg::STATE_DOWN: begin
        if (msg_up) begin
          state_next = mru_pkg::STATE_UP_WAIT;
        end
      end
      mru_pkg::STATE_UP_WAIT: begin
        if (msg_down) begin
          state_next = mru_pkg::STATE_DOWN;
        end else if (go_live) begin
          state_next = mru_pkg::STATE_LIVE;
        end
      end
      mru_pkg::STATE_LIVE: begin
        if (msg_down) begin
          state_next = mru_pkg::STATE_DOWN;
        end else if (msg_retrain) begin
          state_next = mru_pkg::STATE_RETRAIN;
        end
      end
      default: begin
        if (msg_down) begin
          state_next = mru_pkg::STATE_DOWN;
        end else if (msg_done) begin
          state_next = mru_pkg::STATE_LIVE;
        end
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      state_q          <= mru_pkg::STATE_DOWN;
      up_request       <= 1'b0;
      settle_q         <= 4'd0;
      pipe_empty_q     <= 1'b0;
      mark_caught_up_q <= 1'b0;
    end else begin
      state_q          <= state_next;
      up_request       <= (state_next == mru_pkg::STATE_UP_WAIT);
      pipe_empty_q     <= pipe_empty;
      mark_caught_up_q <= mark_caught_up;
      if (state_q != mru_pkg::STATE_UP_WAIT) begin
        settle_q <= 4'd0;
      end else if (settle_q != 4'hF) begin
        settle_q <= settle_q + 4'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    head_q <= head_seq;
    hold_q <= rst_div2;
  end

  // WRITE SLOT
  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      write_valid_q <= 1'b0;
    end else if (dist_valid) begin
      write_valid_q <= 1'b1;
    end else if (phase_write) begin
      write_valid_q <= 1'b0;
    end
  end

  // The path number is counted, not subtracted from G. No line is in the distribution stages
  // when the path goes live, and lines arrive in G order, so the count equals G - BASE.
  always_ff @(posedge core_clk) begin
    if (rst_core || go_live) begin
      write_number_q <= 16'd0;
    end else if (dist_valid) begin
      write_number_q <= write_number_q + 16'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (dist_valid) begin
      write_seq_q  <= dist_seq;
      write_line_q <= {write_number_q, dist_be, dist_hdr, dist_data};
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      written_q <= 16'd0;
    end else if (phase_write && write_valid_q) begin
      written_q <= write_seq_q + 16'd1;
    end
  end

  // ACK CAPTURE
  // An acknowledge is kept only if the path is live when it is captured. One captured at the
  // edge where the path goes live was sent in UP_WAIT and would otherwise be checked as LIVE.
  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      ack_raw_valid_q <= 1'b0;
    end else if (phase_read) begin
      ack_raw_valid_q <= ack_port_valid_q && path_live;
    end
  end

  always_ff @(posedge core_clk) begin
    if (phase_read) begin
      ack_raw_seq_q <= ack_port_seq_q;
    end
  end

  // ACK RANGE
  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      ack_check_valid_q <= 1'b0;
    end else if (phase_write) begin
      ack_check_valid_q <= ack_raw_valid_q && path_live;
    end
  end

  // The gap is taken in path numbers, so BASE does not enter it and it needs one subtraction.
  always_ff @(posedge core_clk) begin
    if (phase_write) begin
      ack_next_q <= base_q + ack_raw_seq_q + 16'd1;
      ack_gap_q  <= ack_raw_seq_q - ack_number_q;
      sent_gap_q <= sent_q - ack_q;
    end
  end

  assign ack_check    = phase_read && ack_check_valid_q && path_live;
  assign ack_in_range = (ack_gap_q != 16'd0) && (ack_gap_q <= sent_gap_q);
  assign ack_take     = ack_check && ack_in_range;
  assign ack_now      = ack_take ? ack_next_q : ack_q;

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      ack_range_error <= 1'b0;
    end else begin
      ack_range_error <= ack_check && !ack_in_range && (ack_gap_q != 16'd0);
    end
  end

  // READ SLOT
  assign advance   = phase_read && landed_q && read_current_q;
  assign issue_now = issue_q + {15'd0, advance};

  // A taken ACK and the line being read lie within one ring of lines, so a lead that is
  // positive as a signed number means the ACK has passed that line. Both leads are formed
  // before the landing is known, to keep the div2 landing flag off the subtractor.
  assign lead_hold   = ack_next_q - issue_q;
  assign lead_step   = ack_next_q + ~issue_q;
  assign passes_hold = (lead_hold != 16'd0) && !lead_hold[15];
  assign passes_step = (lead_step != 16'd0) && !lead_step[15];
  assign ack_passes  = ack_take && (advance ? passes_step : passes_hold);

  assign read_go     = phase_read
                    && (state_q == mru_pkg::STATE_LIVE)
                    && !hold_q
                    && (issue_now != written_q);
  assign read_cancel = ack_passes || rewind || leave;

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      read_pending_q <= 1'b0;
      read_current_q <= 1'b0;
    end else begin
      read_pending_q <= read_go && !read_cancel;
      if (phase_read) begin
        read_current_q <= read_go && !read_cancel;
      end else if (rewind || leave) begin
        read_current_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_go) begin
      read_seq_q <= issue_now;
    end
  end

  // POINTER UPDATE
  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      base_q       <= 16'd0;
      ack_q        <= 16'd0;
      ack_number_q <= 16'hFFFF;
      issue_q      <= 16'd0;
      sent_q       <= 16'd0;
    end else if (go_live) begin
      base_q       <= head_q;
      ack_q        <= head_q;
      ack_number_q <= 16'hFFFF;
      issue_q      <= head_q;
      sent_q       <= head_q;
    end else begin
      ack_q <= ack_now;
      if (ack_take) begin
        ack_number_q <= ack_raw_seq_q;
      end
      if (rewind || ack_passes) begin
        issue_q <= ack_now;
      end else begin
        issue_q <= issue_now;
      end
      if (phase_read && landed_q && (read_seq_q == sent_q)) begin
        sent_q <= sent_q + 16'd1;
      end
    end
  end

  // STATUS
  assign path_state = state_q;
  assign live       = path_live;
  assign ack_seq    = ack_q;

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      path_ack_seq   <= 16'd0;
      path_issue_seq <= 16'd0;
    end else begin
      path_ack_seq   <= ack_number_q + 16'd1;
      path_issue_seq <= issue_q - base_q;
    end
  end

  // REPLAY STORE
  assign sram_ce   = (phase_write && write_valid_q) || read_go;
  assign sram_we   = phase_write;
  assign sram_addr = phase_write ? write_seq_q[7:0] : issue_now[7:0];

  for (genvar bank = 0; bank < 4; bank++) begin : g_replay
    mru_sram_256x128 u_replay (
      .clk   (core_clk),
      .ce    (sram_ce),
      .we    (sram_we),
      .addr  (sram_addr),
      .wdata (write_line_q[bank*128 +: 128]),
      .rdata (sram_rdata[bank*128 +: 128])
    );
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_header
    mru_sram_256x64 u_header (
      .clk   (core_clk),
      .ce    (sram_ce),
      .we    (sram_we),
      .addr  (sram_addr),
      .wdata (write_line_q[512 + bank*64 +: 64]),
      .rdata (sram_rdata[512 + bank*64 +: 64])
    );
  end

  // FLIT REGISTER
  // Valid falls at the first div2 edge that sees the path down, whether or not the flit was
  // taken, because a lost adapter may never raise ready again. The early reset views clear it
  // on the edge that starts a div2 or core reset, and a line read for that edge does not land,
  // so it is read again after the reset. The data register ignores them, because its content
  // matters only while valid is high.
  assign port_closed = rst_div2_next || rst_core_early;
  assign flit_load   = read_pending_q && (!flit_valid || flit_ready);

  always_ff @(posedge div2_clk) begin
    if (rst_div2) begin
      flit_valid <= 1'b0;
      landed_q   <= 1'b0;
    end else begin
      landed_q <= flit_load && !port_closed;
      if (port_closed || !path_live) begin
        flit_valid <= 1'b0;
      end else if (flit_load) begin
        flit_valid <= 1'b1;
      end else if (flit_ready) begin
        flit_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge div2_clk) begin
    if (flit_load) begin
      flit_data <= sram_rdata;
    end
  end

  // ACK PORT
  always_ff @(posedge div2_clk) begin
    if (rst_div2) begin
      ack_port_valid_q <= 1'b0;
    end else begin
      ack_port_valid_q <= ack_in_valid;
    end
  end

  always_ff @(posedge div2_clk) begin
    if (ack_in_valid) begin
      ack_port_seq_q <= ack_in_seq;
    end
  end

endmodule
