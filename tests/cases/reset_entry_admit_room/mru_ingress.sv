// Mesh write port that pairs two beats into one line.
module mru_ingress (
  // CLOCK AND RESET
  input  logic          core_clk,
  input  logic          rst_core,
  input  logic          rst_core_next,   // core reset in force next core cycle

  // MESH WRITE
  input  logic          mesh_wr_valid,
  output logic          mesh_wr_ready,
  input  logic [255:0]  mesh_wr_data,
  input  logic [31:0]   mesh_wr_be,
  input  logic [47:0]   mesh_wr_hdr,
  input  logic          mesh_wr_last,

  // LINE
  output logic          line_valid,
  input  logic          line_ready,
  output logic [511:0]  line_data,
  output logic [63:0]   line_be,
  output logic [47:0]   line_hdr,

  // ADMISSION
  input  logic [15:0]   head_seq,
  input  logic [15:0]   fetch_seq,       // next entry the completion reads, a cycle ahead of RETIRE
  input  logic          sweep_busy,
  input  logic          up_request_a,
  input  logic          up_request_b,

  // STATUS
  output logic          busy,            // a beat is held in one of the registers
  output logic          framing_error
);

  // Room kept for lines admitted but not yet counted in HEAD. The occupancy is taken
  // against the completion's read pointer, whose entry retires in the next cycle, so
  // by the time an admitted line is allocated RETIRE has passed it.
  localparam int ADMIT_ROOM = 2;

  logic         beat_second_q;   // next beat taken is beat 1
  logic         beat_second_next;
  logic         accept;
  logic [15:0]  occupancy;
  logic         admit_q;         // a new line can be allocated at once

  logic         main_valid_q;    // input register
  logic [255:0] main_data_q;
  logic [31:0]  main_be_q;
  logic [47:0]  main_hdr_q;
  logic         main_free;

  logic         skid_valid_q;
  logic [255:0] skid_data_q;
  logic [31:0]  skid_be_q;
  logic [47:0]  skid_hdr_q;
  logic         skid_valid_next;

  logic         first_valid_q;   // beat 0 waiting for beat 1
  logic [255:0] first_data_q;
  logic [31:0]  first_be_q;
  logic [47:0]  first_hdr_q;
  logic         first_load;

  // HANDSHAKE
  // Beats leave the input register in pairs, so the input register holds beat 1 whenever a
  // beat 0 is waiting and beat 0 otherwise.
  assign accept     = mesh_wr_valid && mesh_wr_ready;
  assign line_valid = first_valid_q && main_valid_q;
  assign first_load = main_valid_q && !first_valid_q;
  assign main_free  = !main_valid_q || first_load || line_ready;

  assign skid_valid_next = skid_valid_q ? !main_free : (accept && !main_free);

  // ADMISSION
  // Beat 0 of a line is taken only while the tracker has room for it and for the lines
  // already inside, so an admitted line never waits for an entry and keeps its latency.
  assign occupancy        = head_seq - fetch_seq;
  assign beat_second_next = accept ? !beat_second_q : beat_second_q;

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      admit_q <= 1'b0;
    end else begin
      admit_q <= (occupancy <= 16'(mru_pkg::TRACKER_DEPTH - ADMIT_ROOM)) && !sweep_busy && !up_request_a && !up_request_b;
    end
  end

  // Ready is registered from line_ready, so the mesh sees a stall one cycle late and the skid
  // register takes the beat already under way. It closes in the cycle before the core reset is
  // in force, so that no beat is taken in a cycle whose logic is in reset.
  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      mesh_wr_ready <= 1'b0;
    end else begin
      mesh_wr_ready <= line_ready && !skid_valid_next && (beat_second_next || admit_q) && !rst_core_next;
    end
  end

  // FRAMING
  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      beat_second_q <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      framing_error <= accept && (mesh_wr_last != beat_second_q);
      if (accept) begin
        beat_second_q <= !beat_second_q;
      end
    end
  end

  // INPUT REGISTER AND SKID
  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= skid_valid_next;
      if (main_free) begin
        main_valid_q <= skid_valid_q || accept;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (main_free && skid_valid_q) begin
      main_data_q <= skid_data_q;
      main_be_q   <= skid_be_q;
      main_hdr_q  <= skid_hdr_q;
    end else if (main_free) begin
      main_data_q <= mesh_wr_data;
      main_be_q   <= mesh_wr_be;
      main_hdr_q  <= mesh_wr_hdr;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!skid_valid_q) begin
      skid_data_q <= mesh_wr_data;
      skid_be_q   <= mesh_wr_be;
      skid_hdr_q  <= mesh_wr_hdr;
    end
  end

  // BEAT 0 REGISTER
  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      first_valid_q <= 1'b0;
    end else if (first_load) begin
      first_valid_q <= 1'b1;
    end else if (line_valid && line_ready) begin
      first_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (first_load) begin
      first_data_q <= main_data_q;
      first_be_q   <= main_be_q;
      first_hdr_q  <= main_hdr_q;
    end
  end

  assign busy = main_valid_q || skid_valid_q || first_valid_q;

  // LINE
  assign line_data = {main_data_q, first_data_q};
  assign line_be   = {main_be_q, first_be_q};
  assign line_hdr  = first_hdr_q;

endmodule
