// Proof harness for release 2.0's ingress and sequencer: admission against the completion's read pointer keeps the tracker from overflowing.
module occupancy_2_0_proof #(
  parameter bit INVARIANTS = 1'b1,
  parameter bit FILL       = 1'b0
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

  localparam logic [15:0] DEPTH = 16'(mru_pkg::TRACKER_DEPTH);

  // RESET
  // The first cycle is in core reset, from whatever state scan shift or power-up left, and a
  // core reset may start again in any later cycle and last any number of cycles. rst_core
  // follows rst_core_next one cycle later, as the synchronizer gives them in functional mode.
  // The synchronizer starts a reset only in a cycle that ends on a div4 edge, which neither
  // unit sees, so the harness leaves the start free and covers that case too.
  logic rst_core = 1'b1;
  logic rst_core_next;
  logic started = 1'b0;

  assign rst_core_next = reset_request;

  always_ff @(posedge clk) begin
    rst_core <= rst_core_next;
    started  <= 1'b1;
  end

  // FILL
  // The bad case drives the workload that fills the tracker soonest: a beat offered in every
  // cycle, and no reset, fetch or stall. With every input free, a search from reset does not
  // reach the overflow at step 517 within the time limit, because it must first show every
  // shorter trace safe.
  if (FILL) begin : g_fill
    always_comb begin
      if (started) begin
        assume (!reset_request);
        assume (mesh_wr_valid);
        assume (!sweep_busy && !up_request_a && !up_request_b);
        assume (!fetch_request);
      end
    end
  end

  // RETIREMENT
  // The completion merge is reset on the same edges as rst_core. Its read pointer (fetch_seq)
  // steps by at most one a cycle, in order, and only to an entry before HEAD, because every
  // live path's acknowledge and every lost path's mark pointer stay at or behind HEAD. The
  // fetched line retires in the next cycle, when RETIRE steps, so RETIRE is the read pointer
  // one cycle late. Any fetch that keeps to this is allowed.
  logic [15:0] head_seq;
  logic [15:0] fetch_seq;
  logic        fetch;
  logic        retire;
  logic [15:0] retire_seq;
  logic [15:0] occupancy;

  assign fetch     = fetch_request && (fetch_seq != head_seq);
  assign occupancy = head_seq - retire_seq;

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

  // DESIGN
  logic         mesh_wr_ready;
  logic         line_valid;
  logic [511:0] line_data;
  logic [63:0]  line_be;
  logic [47:0]  line_hdr;
  logic         ingress_busy;
  logic         framing_error;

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
    .up_request_a  (up_request_a),
    .up_request_b  (up_request_b),
    .busy          (ingress_busy),
    .framing_error (framing_error)
  );

  logic                            alloc_valid;
  logic [mru_pkg::INDEX_WIDTH-1:0] alloc_index;
  logic [11:0]                     alloc_tag;
  logic [16:0]                     alloc_region;
  logic                            dist_valid;
  logic [15:0]                     dist_seq;
  logic [511:0]                    dist_data;
  logic [63:0]                     dist_be;
  logic [47:0]                     dist_hdr;
  logic [mru_pkg::INDEX_WIDTH-1:0] head_index;
  logic                            pipe_empty;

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

  // BEAT COUNT
  logic [16:0] beats;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      beats <= 17'd0;
    end else if (mesh_wr_valid && mesh_wr_ready) begin
      beats <= beats + 17'd1;
    end
  end

  // PROPERTIES
  // Every line offered is allocated in that cycle into a free entry, the tracker never holds
  // more than DEPTH lines, every beat taken is either in a register or in an allocated line,
  // and no beat is taken while the core is in reset.
  always_comb begin
    if (started) begin
      assert (alloc_valid == line_valid);
      if (alloc_valid) assert (occupancy <= DEPTH - 16'd1);
      assert (occupancy <= DEPTH);
      assert (beats == {head_seq, 1'b0} + 17'(u_ingress.main_valid_q) + 17'(u_ingress.first_valid_q));
      if (rst_core) assert (!mesh_wr_ready);
    end
  end

  // INDUCTION INVARIANTS
  // Admission takes HEAD less the read pointer at most DEPTH - 3, and RETIRE has reached that
  // read pointer a cycle later, so HEAD - RETIRE is at most DEPTH - 2 while admit_q is set.
  // At most one more line is allocated ahead of a line under way, which therefore finds at
  // most DEPTH - 1 lines in use. The bad case leaves these out, so that its counterexample
  // breaks the bound itself.
  if (INVARIANTS) begin : g_invariants
    always_comb begin
      if (started) begin
        assert (fetch_seq == retire_seq + 16'(retire));
        assert (occupancy >= 16'(retire));
        if (u_ingress.admit_q) assert (occupancy <= DEPTH - 16'd2);
        if (u_ingress.first_valid_q || u_ingress.beat_second_q || u_ingress.main_valid_q)
          assert (occupancy <= DEPTH - 16'd1);
      end
    end
  end

endmodule
