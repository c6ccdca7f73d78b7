// Proof harness comparing release 2.0's ingress and sequencer with the reset entry copy under the same admission.
module recovery_2_0_proof #(
  parameter bit INVARIANTS = 1'b1
) (
  input  logic          clk,
  input  logic          reset_request,
  input  logic          mesh_wr_valid,
  input  logic          mesh_wr_last,
  input  logic [255:0]  mesh_wr_data,
  input  logic [31:0]   mesh_wr_be,
  input  logic [47:0]   mesh_wr_hdr,
  input  logic [16:0]   window_base,
  input  logic          sweep_busy,
  input  logic          up_request_a,
  input  logic          up_request_b,
  input  logic          fetch_request
);

  localparam int          IW    = mru_pkg::INDEX_WIDTH;
  localparam logic [15:0] DEPTH = 16'(mru_pkg::TRACKER_DEPTH);

  // RESET
  // The first cycle is in core reset, from whatever state scan shift or power-up left in
  // either copy, and a core reset may start again in any later cycle and last any number of
  // cycles. rst_core follows rst_core_next one cycle later, as the synchronizer gives them in
  // functional mode. The synchronizer starts a reset only in a cycle that ends on a div4 edge,
  // which neither unit sees, so the harness leaves the start free and covers that case too.
  logic rst_core = 1'b1;
  logic rst_core_next;
  logic started = 1'b0;

  assign rst_core_next = reset_request;

  always_ff @(posedge clk) begin
    rst_core <= rst_core_next;
    started  <= 1'b1;
  end

  // RETIREMENT
  // One completion merge serves both copies, as long as their outputs agree. It is reset on
  // the same edges as rst_core, because its reset register loads rst_core_next. Its read
  // pointer (fetch_seq), which both ingresses take for admission, steps by at most one a
  // cycle, in order, and only to an entry before HEAD, because every live path's acknowledge
  // and every lost path's mark pointer stay at or behind HEAD. The retire pulse is the fetch
  // registered, and RETIRE steps at the end of each cycle with the pulse high, so RETIRE is
  // the read pointer one cycle late. A reset clears both on its first edge, so a pulse high in
  // the first reset cycle is not counted. Any fetch that keeps to this is allowed.
  logic [15:0] reference_head_seq;
  logic [15:0] fetch_seq;
  logic        fetch;
  logic        retire;
  logic [15:0] retire_seq;
  logic [15:0] occupancy;

  assign fetch     = fetch_request && (fetch_seq != reference_head_seq);
  assign occupancy = reference_head_seq - retire_seq;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      fetch_seq  <= 16'd0;
      retire     <= 1'b0;
      retire_seq <= 16'd0;
    end else begin
      fetch_seq  <= fetch_seq + 16'(fetch);
      retire     <= fetch;
      retire_seq <= retire_seq + 16'(retire);
    end
  end

  // REFERENCE
  // Release 1.1 with the reset entry change, the depth and the admission change, from library
  // reference.
  logic          reference_mesh_wr_ready;
  logic          reference_line_valid;
  logic          reference_line_ready;
  logic [511:0]  reference_line_data;
  logic [63:0]   reference_line_be;
  logic [47:0]   reference_line_hdr;
  logic          reference_busy;
  logic          reference_framing_error;
  logic          reference_alloc_valid;
  logic [IW-1:0] reference_alloc_index;
  logic [11:0]   reference_alloc_tag;
  logic [16:0]   reference_alloc_region;
  logic          reference_dist_valid;
  logic [15:0]   reference_dist_seq;
  logic [511:0]  reference_dist_data;
  logic [63:0]   reference_dist_be;
  logic [47:0]   reference_dist_hdr;
  logic [IW-1:0] reference_head_index;
  logic          reference_pipe_empty;

  mru_ingress u_reference_ingress (
    .core_clk      (clk),
    .rst_core      (rst_core),
    .rst_core_next (rst_core_next),
    .mesh_wr_valid (mesh_wr_valid),
    .mesh_wr_ready (reference_mesh_wr_ready),
    .mesh_wr_data  (mesh_wr_data),
    .mesh_wr_be    (mesh_wr_be),
    .mesh_wr_hdr   (mesh_wr_hdr),
    .mesh_wr_last  (mesh_wr_last),
    .line_valid    (reference_line_valid),
    .line_ready    (reference_line_ready),
    .line_data     (reference_line_data),
    .line_be       (reference_line_be),
    .line_hdr      (reference_line_hdr),
    .head_seq      (reference_head_seq),
    .fetch_seq     (fetch_seq),
    .sweep_busy    (sweep_busy),
    .up_request_a  (up_request_a),
    .up_request_b  (up_request_b),
    .busy          (reference_busy),
    .framing_error (reference_framing_error)
  );

  mru_sequencer u_reference_sequencer (
    .core_clk     (clk),
    .rst_core     (rst_core),
    .line_valid   (reference_line_valid),
    .line_ready   (reference_line_ready),
    .line_data    (reference_line_data),
    .line_be      (reference_line_be),
    .line_hdr     (reference_line_hdr),
    .window_base  (window_base),
    .retire_seq   (retire_seq),
    .retire       (retire),
    .ingress_busy (reference_busy),
    .alloc_valid  (reference_alloc_valid),
    .alloc_index  (reference_alloc_index),
    .alloc_tag    (reference_alloc_tag),
    .alloc_region (reference_alloc_region),
    .dist_valid   (reference_dist_valid),
    .dist_seq     (reference_dist_seq),
    .dist_data    (reference_dist_data),
    .dist_be      (reference_dist_be),
    .dist_hdr     (reference_dist_hdr),
    .head_seq     (reference_head_seq),
    .head_index   (reference_head_index),
    .pipe_empty   (reference_pipe_empty)
  );

  // RECOVERY
  // Release 2.0, from library derivative.
  logic          derivative_mesh_wr_ready;
  logic          derivative_line_valid;
  logic [511:0]  derivative_line_data;
  logic [63:0]   derivative_line_be;
  logic [47:0]   derivative_line_hdr;
  logic          derivative_busy;
  logic          derivative_framing_error;
  logic          derivative_alloc_valid;
  logic [IW-1:0] derivative_alloc_index;
  logic [11:0]   derivative_alloc_tag;
  logic [16:0]   derivative_alloc_region;
  logic          derivative_dist_valid;
  logic [15:0]   derivative_dist_seq;
  logic [511:0]  derivative_dist_data;
  logic [63:0]   derivative_dist_be;
  logic [47:0]   derivative_dist_hdr;
  logic [15:0]   derivative_head_seq;
  logic [IW-1:0] derivative_head_index;
  logic          derivative_pipe_empty;

  mru_ingress u_derivative_ingress (
    .core_clk      (clk),
    .rst_core      (rst_core),
    .rst_core_next (rst_core_next),
    .mesh_wr_valid (mesh_wr_valid),
    .mesh_wr_ready (derivative_mesh_wr_ready),
    .mesh_wr_data  (mesh_wr_data),
    .mesh_wr_be    (mesh_wr_be),
    .mesh_wr_hdr   (mesh_wr_hdr),
    .mesh_wr_last  (mesh_wr_last),
    .line_valid    (derivative_line_valid),
    .line_data     (derivative_line_data),
    .line_be       (derivative_line_be),
    .line_hdr      (derivative_line_hdr),
    .head_seq      (derivative_head_seq),
    .fetch_seq     (fetch_seq),
    .sweep_busy    (sweep_busy),
    .up_request_a  (up_request_a),
    .up_request_b  (up_request_b),
    .busy          (derivative_busy),
    .framing_error (derivative_framing_error)
  );

  mru_sequencer u_derivative_sequencer (
    .core_clk     (clk),
    .rst_core     (rst_core),
    .line_valid   (derivative_line_valid),
    .line_data    (derivative_line_data),
    .line_be      (derivative_line_be),
    .line_hdr     (derivative_line_hdr),
    .window_base  (window_base),
    .ingress_busy (derivative_busy),
    .alloc_valid  (derivative_alloc_valid),
    .alloc_index  (derivative_alloc_index),
    .alloc_tag    (derivative_alloc_tag),
    .alloc_region (derivative_alloc_region),
    .dist_valid   (derivative_dist_valid),
    .dist_seq     (derivative_dist_seq),
    .dist_data    (derivative_dist_data),
    .dist_be      (derivative_dist_be),
    .dist_hdr     (derivative_dist_hdr),
    .head_seq     (derivative_head_seq),
    .head_index   (derivative_head_index),
    .pipe_empty   (derivative_pipe_empty)
  );

  // PROPERTIES
  // From the end of the first reset cycle on, every output of the pair is equal in every
  // cycle, through later resets too. The line fields come from registers without a reset,
  // which hold their power-up contents until the first line passes, so they are compared
  // whenever their valid is high, which is when the tracker and the egress units take them.
  always_comb begin
    if (started) begin
      assert (derivative_mesh_wr_ready == reference_mesh_wr_ready);
      assert (derivative_framing_error == reference_framing_error);
      assert (derivative_busy == reference_busy);
      assert (derivative_alloc_valid == reference_alloc_valid);
      assert (derivative_alloc_index == reference_alloc_index);
      assert (derivative_dist_valid == reference_dist_valid);
      assert (derivative_head_seq == reference_head_seq);
      assert (derivative_head_index == reference_head_index);
      assert (derivative_pipe_empty == reference_pipe_empty);
      if (reference_alloc_valid) begin
        assert (derivative_alloc_tag == reference_alloc_tag);
        assert (derivative_alloc_region == reference_alloc_region);
      end
      if (reference_dist_valid) begin
        assert (derivative_dist_seq == reference_dist_seq);
        assert (derivative_dist_data == reference_dist_data);
        assert (derivative_dist_be == reference_dist_be);
        assert (derivative_dist_hdr == reference_dist_hdr);
      end
    end
  end

  // INDUCTION INVARIANTS
  // The reference never holds a beat in its skid register, and its full flag rises only
  // while every entry is in use, when no line is offered, because admission keeps the
  // occupancy bound. The registers that both copies keep then hold the same values, and the
  // line registers the same line whenever it is valid. The bad case leaves these out, so that
  // its counterexample shows an output apart.
  if (INVARIANTS) begin : g_invariants
    always_comb begin
      if (started) begin
        assert (fetch_seq == retire_seq + 16'(retire));
        assert (occupancy >= 16'(retire));
        assert (occupancy <= DEPTH);
        if (u_reference_ingress.admit_q) assert (occupancy <= DEPTH - 16'd2);
        if (u_reference_ingress.first_valid_q || u_reference_ingress.beat_second_q || u_reference_ingress.main_valid_q)
          assert (occupancy <= DEPTH - 16'd1);

        assert (!u_reference_ingress.skid_valid_q);
        assert (u_reference_sequencer.full_q == (occupancy == DEPTH));

        assert (u_derivative_ingress.admit_q == u_reference_ingress.admit_q);
        assert (u_derivative_ingress.beat_second_q == u_reference_ingress.beat_second_q);
        assert (u_derivative_ingress.main_valid_q == u_reference_ingress.main_valid_q);
        assert (u_derivative_ingress.first_valid_q == u_reference_ingress.first_valid_q);
        assert (u_derivative_sequencer.stage1_valid_q == u_reference_sequencer.stage1_valid_q);
        assert (u_derivative_sequencer.stage2_valid_q == u_reference_sequencer.stage2_valid_q);

        if (u_reference_ingress.main_valid_q) begin
          assert (u_derivative_ingress.main_data_q == u_reference_ingress.main_data_q);
          assert (u_derivative_ingress.main_be_q == u_reference_ingress.main_be_q);
          assert (u_derivative_ingress.main_hdr_q == u_reference_ingress.main_hdr_q);
        end
        if (u_reference_ingress.first_valid_q) begin
          assert (u_derivative_ingress.first_data_q == u_reference_ingress.first_data_q);
          assert (u_derivative_ingress.first_be_q == u_reference_ingress.first_be_q);
          assert (u_derivative_ingress.first_hdr_q == u_reference_ingress.first_hdr_q);
        end
        if (u_reference_sequencer.stage1_valid_q) begin
          assert (u_derivative_sequencer.stage1_seq_q == u_reference_sequencer.stage1_seq_q);
          assert (u_derivative_sequencer.stage1_data_q == u_reference_sequencer.stage1_data_q);
          assert (u_derivative_sequencer.stage1_be_q == u_reference_sequencer.stage1_be_q);
          assert (u_derivative_sequencer.stage1_hdr_q == u_reference_sequencer.stage1_hdr_q);
        end
      end
    end
  end

endmodule

// PAIR
// Both versions declare mru_ingress and mru_sequencer, so each is read into a library of its
// own and the configuration takes each instance from its version's library.
config recovery_2_0_pair;
  design work.recovery_2_0_proof;
  instance recovery_2_0_proof.u_reference_ingress liblist reference;
  instance recovery_2_0_proof.u_reference_sequencer liblist reference;
  instance recovery_2_0_proof.u_derivative_ingress liblist derivative;
  instance recovery_2_0_proof.u_derivative_sequencer liblist derivative;
endconfig
