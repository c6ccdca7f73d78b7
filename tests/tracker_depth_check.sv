// Elaboration check that a proof reads the tracker depth it is stated for.
module tracker_depth_check #(
  parameter int EXPECTED = 256
);

  logic [15:0] tracker_depth;

  assign tracker_depth = 16'(mru_pkg::TRACKER_DEPTH);

  if (mru_pkg::TRACKER_DEPTH != EXPECTED) begin : g_wrong_depth
    $error("tracker depth %0d, the proof is stated for %0d", mru_pkg::TRACKER_DEPTH, EXPECTED);
  end

endmodule
