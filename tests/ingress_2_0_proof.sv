// Proof harness for the reset entry ingress and sequencer with release 2.0's admission: no line is refused, so the skid register stays empty.
module ingress_2_0_proof #(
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

  localparam int          IW    = mru_pkg::INDEX_WIDTH;
  localparam logic [15:0] DEPTH = 16'(mru_pkg::TRACKER_DEPTH);

  // RESET
  // The same reset as in the side-by-side proof: the first cycle is in core reset, from any
  // state, and a core reset may start again in any later cycle and last any number of cycles.
  // rst_core follows rst_core_next one cycle later.
  logic rst_core = 1'b1;
  logic rst_core_next;
  logic started = 1'b0;

  assign rst_core_next = reset_request;

  always_ff @(posedge clk) begin
    rst_core <= rst_core_next;
    started  <= 1'b1;
  end

  // FILL
  // The bad case drives the workload that fills the tracker soonest, as in the occupancy proof.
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
  // The completion merge of the side-by-side proof. Its read pointer (fetch_seq) steps by at
  // most one a cycle, in order and only before HEAD, and RETIRE follows it one cycle late.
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
  logic          mesh_wr_ready;
  logic          line_valid;
  logic          line_ready;
  logic [511:0]  line_data;
  logic [63:0]   line_be;
  logic [47:0]   line_hdr;
  logic          ingress_busy;
  logic          framing_error;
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
    .line_ready    (line_ready),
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

  mru_sequencer u_sequencer (
    .core_clk     (clk),
    .rst_core     (rst_core),
    .line_valid   (line_valid),
    .line_ready   (line_ready),
    .line_data    (line_data),
    .line_be      (line_be),
    .line_hdr     (line_hdr),
    .window_base  (window_base),
    .retire_seq   (retire_seq),
    .retire       (retire),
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

  // PROPERTIES
  // Admission now lets the tracker fill, so the full flag rises, but only while every entry
  // is in use and never with a line offered. The skid register then never takes a beat.
  always_comb begin
    if (started) begin
      if (line_valid) assert (line_ready);
      assert (!u_ingress.skid_valid_q);
      assert (u_sequencer.full_q == (occupancy == DEPTH));
      assert (occupancy <= DEPTH);
    end
  end

  // INDUCTION INVARIANTS
  // Admission takes HEAD less the read pointer at most DEPTH - 3, and RETIRE has reached that
  // read pointer a cycle later, so HEAD - RETIRE is at most DEPTH - 2 while admit_q is set.
  // At most one more line is allocated ahead of a line under way, which therefore finds at
  // most DEPTH - 1 lines in use. The bad case leaves these out, so that its counterexample
  // breaks a property itself.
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
