// Proof harness for release 2.0's dirty log: no tracker read of a mark walker is in flight once the log sees its path live.
module walker_live_proof #(
  parameter bit       INVARIANTS = 1'b1,
  parameter bit       DIRECTED   = 1'b0,
  parameter bit [1:0] PATHS      = 2'b11  // bit p: the system with a real egress on path p
) (
  input  logic clk
);

  // SYSTEMS
  // Each system has its own copy of the core with a real egress on one path and the other
  // path's live flag and ACK copy free. The systems share nothing but the clock. Their inputs
  // are left open, and the proof script drives every undriven net from a free value.
  for (genvar path = 0; path < 2; path++) begin : g_system
    if (PATHS[path]) begin : g_used
      walker_live_path #(
        .PATH       (path),
        .INVARIANTS (INVARIANTS),
        .DIRECTED   (DIRECTED)
      ) u_system (
        .clk (clk)
      );
    end
  end

endmodule

// SYSTEM
// The ingress, sequencer, completion and dirty log of release 2.0 with the egress of one path.
module walker_live_path #(
  parameter int PATH       = 1,     // path with the real egress
  parameter bit INVARIANTS = 1'b1,
  parameter bit DIRECTED   = 1'b0
) (
  input  logic          clk,
  input  logic          reset_request,
  input  logic          phase_request,

  // MESH
  input  logic          mesh_wr_valid,
  input  logic          mesh_wr_last,
  input  logic [255:0]  mesh_wr_data,
  input  logic [31:0]   mesh_wr_be,
  input  logic [47:0]   mesh_wr_hdr,
  input  logic          mesh_cpl_ready,

  // REGISTERS AND RESYNC WALKER
  input  logic [16:0]   window_base,
  input  logic          log_clear,
  input  logic          clear_valid,
  input  logic [16:0]   clear_region,
  input  logic          scan_valid,
  input  logic [10:0]   scan_word,

  // TRACKER DATA
  input  logic [11:0]   retire_tag,
  input  logic [16:0]   retire_region,
  input  logic [16:0]   mark_region_a,
  input  logic [16:0]   mark_region_b,

  // OTHER PATH
  input  logic          other_up_request,
  input  logic          other_live,
  input  logic [15:0]   other_ack_seq,

  // EGRESS PATH
  input  logic          sb_msg_valid,
  input  logic [3:0]    sb_msg_code,
  input  logic          rst_core_early,
  input  logic          rst_div2,
  input  logic          rst_div2_next,
  input  logic          flit_ready,
  input  logic          ack_in_valid,
  input  logic [15:0]   ack_in_seq
);

  localparam int          IW    = mru_pkg::INDEX_WIDTH;
  localparam logic [15:0] DEPTH = 16'(mru_pkg::TRACKER_DEPTH);

  // RESET
  // The first cycle is in core reset, from any state, and a core reset may start again in any
  // later cycle and last any number of cycles. rst_core follows rst_core_next one cycle later.
  // The merge and the log take their own registered copies of rst_core_next in the top, which
  // equal rst_core, so the harness gives them rst_core.
  logic rst_core = 1'b1;
  logic rst_core_next;
  logic started = 1'b0;

  assign rst_core_next = reset_request;

  always_ff @(posedge clk) begin
    rst_core <= rst_core_next;
    started  <= 1'b1;
  end

  // DIVIDER PHASE
  // The phase counter steps on every core edge and is cleared only by the sync pulse, which
  // comes while the resets are asserted. The phase is therefore free in a cycle with the core
  // reset in force and alternates otherwise.
  logic div2_edge_next;

  always_ff @(posedge clk) begin
    div2_edge_next <= rst_core ? phase_request : !div2_edge_next;
  end

  // DIRECTED WORKLOAD
  // The bad case narrows the inputs to a workload that reaches the fault soonest: beats in
  // every cycle, no further reset, LOG_CLEAR or scan, the other path lost, one region for
  // every mark and every clear, completions taken at once, no div2 reset, no acknowledge and
  // only PATH_UP messages on the egress path. The resync walker's clear requests stay free,
  // and they are what holds the walker's queue full. With every input free, a search from
  // reset does not get far past the first sweep of the log within the time limit.
  if (DIRECTED) begin : g_directed
    always_comb begin
      if (started) begin
        assume (!reset_request);
        assume (mesh_wr_valid && mesh_cpl_ready);
        assume (!log_clear && !scan_valid);
        assume (!other_up_request && !other_live && (other_ack_seq == 16'd0));
        assume ((mark_region_a == 17'd0) && (mark_region_b == 17'd0) && (clear_region == 17'd0));
        assume (!rst_div2 && !rst_div2_next && !rst_core_early);
        assume (!ack_in_valid && flit_ready);
        if (sb_msg_valid) assume (sb_msg_code == mru_pkg::SB_PATH_UP);
      end
    end
  end

  // INGRESS AND SEQUENCER
  logic         mesh_wr_ready;
  logic         line_valid;
  logic [511:0] line_data;
  logic [63:0]  line_be;
  logic [47:0]  line_hdr;
  logic         ingress_busy;
  logic         framing_error;
  logic [15:0]  head_seq;
  logic [15:0]  fetch_seq;
  logic         sweep_busy;
  logic         up_request;

  mru_ingress u_ingress (
    .core_clk      (clk),
    .rst_core      (rst_core),
    .rst_core_next (rst_core_next),
    .mesh_wr_valid (mesh_wr_valid),
    .mesh_wr_ready (mesh_wr_ready),
    .mesh_wr_data  (mesh_wr_data),
    .mesh_wr_be    (mesh_wr_be),
    .mesh_wr_hdr   (mesh_wr_hdr),
    .mesh_wr_last  (mesh_wr_last),
    .line_valid    (line_valid),
    .line_data     (line_data),
    .line_be       (line_be),
    .line_hdr      (line_hdr),
    .head_seq      (head_seq),
    .fetch_seq     (fetch_seq),
    .sweep_busy    (sweep_busy),
    .up_request_a  ((PATH == 0) ? up_request : other_up_request),
    .up_request_b  ((PATH == 1) ? up_request : other_up_request),
    .busy          (ingress_busy),
    .framing_error (framing_error)
  );

  logic          alloc_valid;
  logic [IW-1:0] alloc_index;
  logic [11:0]   alloc_tag;
  logic [16:0]   alloc_region;
  logic          dist_valid;
  logic [15:0]   dist_seq;
  logic [511:0]  dist_data;
  logic [63:0]   dist_be;
  logic [47:0]   dist_hdr;
  logic [IW-1:0] head_index;
  logic          pipe_empty;

  mru_sequencer u_sequencer (
    .core_clk     (clk),
    .rst_core     (rst_core),
    .line_valid   (line_valid),
    .line_data    (line_data),
    .line_be      (line_be),
    .line_hdr     (line_hdr),
    .window_base  (window_base),
    .ingress_busy (ingress_busy),
    .alloc_valid  (alloc_valid),
    .alloc_index  (alloc_index),
    .alloc_tag    (alloc_tag),
    .alloc_region (alloc_region),
    .dist_valid   (dist_valid),
    .dist_seq     (dist_seq),
    .dist_data    (dist_data),
    .dist_be      (dist_be),
    .dist_hdr     (dist_hdr),
    .head_seq     (head_seq),
    .head_index   (head_index),
    .pipe_empty   (pipe_empty)
  );

  // EGRESS
  // The div2 registers run on the core clock here. The core logic reads each of them only in a
  // read slot, the cycle after a div2 edge, where it holds what it loaded at that edge, so the
  // values it sees are exact. The flit valid register is cut by the proof script and is free,
  // which covers every answer of the adapter.
  logic [1:0]   path_state;
  logic         live;
  logic [15:0]  ack_seq;
  logic [15:0]  path_ack_seq;
  logic [15:0]  path_issue_seq;
  logic         ack_range_error;
  logic         flit_valid;
  logic [639:0] flit_data;
  logic         mark_caught_up;

  mru_egress u_egress (
    .core_clk        (clk),
    .div2_clk        (clk),
    .rst_core        (rst_core),
    .rst_core_early  (rst_core_early),
    .rst_div2        (rst_div2),
    .rst_div2_next   (rst_div2_next),
    .div2_edge_next  (div2_edge_next),
    .dist_valid      (dist_valid),
    .dist_seq        (dist_seq),
    .dist_data       (dist_data),
    .dist_be         (dist_be),
    .dist_hdr        (dist_hdr),
    .sb_msg_valid    (sb_msg_valid),
    .sb_msg_code     (sb_msg_code),
    .head_seq        (head_seq),
    .pipe_empty      (pipe_empty),
    .mark_caught_up  (mark_caught_up),
    .up_request      (up_request),
    .path_state      (path_state),
    .live            (live),
    .ack_seq         (ack_seq),
    .path_ack_seq    (path_ack_seq),
    .path_issue_seq  (path_issue_seq),
    .ack_range_error (ack_range_error),
    .flit_valid      (flit_valid),
    .flit_ready      (flit_ready),
    .flit_data       (flit_data),
    .ack_in_valid    (ack_in_valid),
    .ack_in_seq      (ack_in_seq)
  );

  // COMPLETION
  logic         merge_live_a;
  logic         merge_live_b;
  logic [15:0]  merge_ack_seq_a;
  logic [15:0]  merge_ack_seq_b;
  logic [15:0]  mark_seq_a;
  logic [15:0]  mark_seq_b;
  logic         retire_fetch;
  logic         mesh_cpl_valid;
  logic [11:0]  mesh_cpl_tag;
  logic [15:0]  retire_seq;
  logic         retire_step;
  logic         retire_report_valid;
  logic [16:0]  retire_report_region;

  mru_completion u_completion (
    .core_clk             (clk),
    .rst_core             (rst_core),
    .live_a               ((PATH == 0) ? live : other_live),
    .live_b               ((PATH == 1) ? live : other_live),
    .ack_seq_a            ((PATH == 0) ? ack_seq : other_ack_seq),
    .ack_seq_b            ((PATH == 1) ? ack_seq : other_ack_seq),
    .merge_live_a         (merge_live_a),
    .merge_live_b         (merge_live_b),
    .merge_ack_seq_a      (merge_ack_seq_a),
    .merge_ack_seq_b      (merge_ack_seq_b),
    .mark_seq_a           (mark_seq_a),
    .mark_seq_b           (mark_seq_b),
    .retire_fetch         (retire_fetch),
    .retire_tag           (retire_tag),
    .retire_region        (retire_region),
    .mesh_cpl_valid       (mesh_cpl_valid),
    .mesh_cpl_ready       (mesh_cpl_ready),
    .mesh_cpl_tag         (mesh_cpl_tag),
    .fetch_seq            (fetch_seq),
    .retire_seq           (retire_seq),
    .retire_step          (retire_step),
    .retire_report_valid  (retire_report_valid),
    .retire_report_region (retire_report_region)
  );

  // DIRTY LOG
  logic          mark_read_a;
  logic [IW-1:0] mark_index_a;
  logic          mark_read_b;
  logic [IW-1:0] mark_index_b;
  logic          mark_caught_up_a;
  logic          mark_caught_up_b;
  logic          mark_report_valid;
  logic [16:0]   mark_report_region;
  logic          clear_ready;
  logic          scan_ready;
  logic          scan_data_valid;
  logic [63:0]   scan_data;

  assign mark_caught_up = (PATH == 1) ? mark_caught_up_b : mark_caught_up_a;

  mru_dirty_log u_dirty_log (
    .core_clk           (clk),
    .rst_core           (rst_core),
    .log_clear          (log_clear),
    .sweep_busy         (sweep_busy),
    .live_a             (merge_live_a),
    .live_b             (merge_live_b),
    .ack_seq_a          (merge_ack_seq_a),
    .ack_seq_b          (merge_ack_seq_b),
    .head_seq           (head_seq),
    .head_index         (head_index),
    .mark_read_a        (mark_read_a),
    .mark_index_a       (mark_index_a),
    .mark_region_a      (mark_region_a),
    .mark_read_b        (mark_read_b),
    .mark_index_b       (mark_index_b),
    .mark_region_b      (mark_region_b),
    .mark_seq_a         (mark_seq_a),
    .mark_seq_b         (mark_seq_b),
    .mark_caught_up_a   (mark_caught_up_a),
    .mark_caught_up_b   (mark_caught_up_b),
    .mark_report_valid  (mark_report_valid),
    .mark_report_region (mark_report_region),
    .clear_valid        (clear_valid),
    .clear_ready        (clear_ready),
    .clear_region       (clear_region),
    .scan_valid         (scan_valid),
    .scan_ready         (scan_ready),
    .scan_word          (scan_word),
    .scan_data_valid    (scan_data_valid),
    .scan_data          (scan_data)
  );

  // PROPERTY
  // The walker's fetched flag loads its last read stage only while the log sees the path
  // down, so the term that clears it while the path is live decides nothing when that stage
  // is empty.
  always_comb begin
    if (started) begin
      if (u_dirty_log.walk_live[PATH]) assert (!u_dirty_log.asked_q[PATH][1]);
    end
  end

  // INDUCTION INVARIANTS
  // Each pointer is kept at or ahead of the one before it in ring order, by at most DEPTH
  // lines, which keeps every comparison of the design clear of the 16-bit wrap. The chain is
  // F <= MARK <= the walker's read pointer <= HEAD a cycle late <= HEAD, where F is the
  // completion's read pointer. The completion frees no entry past FREED (ACK while the path
  // is live, MARK while it is lost), and while the path is live its egress keeps F <= ACK <=
  // ISSUE <= SENT <= WRITTEN <= HEAD. The walker's read pointer leads MARK by the regions
  // queued and the reads in flight, and the admission bounds are those of the occupancy
  // proof. Each order is stated as one distance against DEPTH, because comparisons between
  // two distances made the induction step far slower. The bad case leaves these out, so that
  // its counterexample breaks the property itself.
  function automatic logic in_order(input logic [15:0] early, input logic [15:0] late);
    return (late - early) <= DEPTH;
  endfunction

  logic        merge_live_q;
  logic        room_q;
  logic [15:0] ack_copy_q;
  logic [15:0] mark;
  logic [15:0] walk_read;
  logic [15:0] late_head;
  logic [15:0] fetch_pointer;
  logic [15:0] retire_occupancy;
  logic [15:0] freed;
  logic [3:0]  walker_backlog;

  assign merge_live_q     = (PATH == 1) ? u_completion.live_b_q : u_completion.live_a_q;
  assign room_q           = (PATH == 1) ? u_completion.room_b_q : u_completion.room_a_q;
  assign ack_copy_q       = (PATH == 1) ? u_completion.ack_b_q : u_completion.ack_a_q;
  assign mark             = u_dirty_log.mark_seq_q[PATH];
  assign walk_read        = u_dirty_log.read_seq_q[PATH];
  assign late_head        = u_dirty_log.head_seq_q;
  assign fetch_pointer    = u_completion.read_seq_q;
  assign retire_occupancy = head_seq - u_completion.retire_seq_q;
  assign freed            = merge_live_q ? ack_copy_q : mark;
  assign walker_backlog   = {1'b0, u_dirty_log.queue_count_q[PATH]}
                            + 4'(u_dirty_log.asked_q[PATH][0]) + 4'(u_dirty_log.asked_q[PATH][1])
                            + 4'(u_dirty_log.fetched_q[PATH]);

  if (INVARIANTS) begin : g_invariants
    always_comb begin
      if (started) begin
        // admission and retirement
        assert (u_completion.read_next_q == fetch_pointer + 16'd1);
        assert (fetch_pointer == u_completion.retire_seq_q + 16'(u_completion.fetched_q));
        assert (retire_occupancy >= 16'(u_completion.fetched_q));
        assert (retire_occupancy <= DEPTH);
        if (u_ingress.admit_q) assert (retire_occupancy <= DEPTH - 16'd2);
        if (u_ingress.first_valid_q || u_ingress.beat_second_q || u_ingress.main_valid_q)
          assert (retire_occupancy <= DEPTH - 16'd1);
        if (mesh_wr_ready && !u_ingress.beat_second_q)
          assert (retire_occupancy + 16'(line_valid) <= DEPTH - 16'd1);

        // distribution, at most one line every two cycles
        assert (u_ingress.beat_second_q == (u_ingress.first_valid_q ^ u_ingress.main_valid_q));
        assert (!(u_sequencer.stage1_valid_q && u_sequencer.stage2_valid_q));
        if (line_valid) assert (!u_sequencer.stage1_valid_q);
        if (u_egress.write_valid_q && u_sequencer.stage2_valid_q) assert (div2_edge_next);
        if (u_sequencer.stage1_valid_q) assert (u_sequencer.stage1_seq_q == head_seq - 16'd1);
        if (u_sequencer.stage2_valid_q)
          assert (u_sequencer.stage2_seq_q == head_seq - 16'd1 - 16'(u_sequencer.stage1_valid_q));
        if (u_egress.write_valid_q)
          assert (u_egress.write_seq_q == head_seq - 16'd1 - 16'(u_sequencer.stage1_valid_q)
                                          - 16'(u_sequencer.stage2_valid_q));
        assert (u_egress.written_q == head_seq - 16'(u_sequencer.stage1_valid_q)
                                      - 16'(u_sequencer.stage2_valid_q)
                                      - 16'(u_egress.write_valid_q));
        assert (late_head == head_seq - 16'(u_sequencer.stage1_valid_q));

        // walker
        assert (walker_backlog <= 4'd5);
        assert (walk_read - mark == 16'(walker_backlog));
        assert (in_order(fetch_pointer, mark));
        assert (in_order(walk_read, late_head));

        // completion
        assert (in_order(fetch_pointer, freed) && in_order(freed, head_seq));
        if (room_q) assert (freed != fetch_pointer);
        if (merge_live_q) assert (in_order(mark, ack_copy_q));
        if (merge_live_q && u_egress.path_live) assert (in_order(ack_copy_q, u_egress.ack_q));

        // going live
        if (u_dirty_log.caught_up_q[PATH]) begin
          assert (mark == late_head);
          assert (walker_backlog == 4'd0);
        end
        if ((u_egress.state_q == mru_pkg::STATE_UP_WAIT) && u_egress.mark_caught_up_q
            && u_egress.pipe_empty_q) begin
          assert (walk_read == late_head);
          assert (walker_backlog == 4'd0);
        end
        if (u_egress.path_live && !merge_live_q) begin
          assert (!u_dirty_log.asked_q[PATH][0]);
          assert ((u_egress.ack_q == head_seq) && (u_egress.issue_q == head_seq));
          assert ((u_egress.sent_q == head_seq) && (u_egress.written_q == head_seq));
        end

        // egress read and acknowledge pipelines
        if (!u_egress.path_live) assert (!u_egress.read_pending_q && !u_egress.read_current_q);
        if (u_egress.state_q == mru_pkg::STATE_UP_WAIT) assert (!u_egress.landed_q);
        if ((u_egress.state_q == mru_pkg::STATE_UP_WAIT) && (u_egress.settle_q >= 4'd2))
          assert (!u_egress.ack_raw_valid_q && !u_egress.ack_check_valid_q);
        if (u_egress.read_pending_q) begin
          assert ((u_egress.state_q == mru_pkg::STATE_LIVE) && div2_edge_next);
          assert (in_order(u_egress.ack_q, u_egress.read_seq_q));
          assert (in_order(u_egress.read_seq_q, u_egress.written_q)
                  && (u_egress.read_seq_q != u_egress.written_q));
        end
        if (u_egress.landed_q && !div2_edge_next && u_egress.path_live) begin
          assert (in_order(u_egress.ack_q, u_egress.read_seq_q));
          assert (in_order(u_egress.read_seq_q, u_egress.written_q)
                  && (u_egress.read_seq_q != u_egress.written_q));
        end
        if (u_egress.read_current_q) assert (u_egress.read_seq_q == u_egress.issue_q);
        if (!div2_edge_next && u_egress.ack_check_valid_q && u_egress.path_live) begin
          assert (u_egress.ack_next_q == u_egress.base_q + u_egress.ack_raw_seq_q + 16'd1);
          assert (u_egress.ack_gap_q == u_egress.ack_raw_seq_q - u_egress.ack_number_q);
          assert (u_egress.sent_gap_q == u_egress.sent_q - u_egress.ack_q);
        end

        // egress while live
        if (u_egress.path_live) begin
          assert (u_egress.ack_number_q == u_egress.ack_q - u_egress.base_q - 16'd1);
          assert (in_order(fetch_pointer, u_egress.ack_q));
          assert (in_order(u_egress.ack_q, u_egress.issue_q));
          assert (in_order(u_egress.issue_q, u_egress.sent_q));
          assert (in_order(u_egress.sent_q, u_egress.written_q));
        end
      end
    end
  end

endmodule
