// Tag and region of every outstanding line, held in flops.
module mru_tracker (
  // CLOCK
  input  logic                            core_clk,

  // ALLOCATION
  input  logic                            alloc_valid,
  input  logic [mru_pkg::INDEX_WIDTH-1:0] alloc_index,
  input  logic [11:0]                     alloc_tag,
  input  logic [16:0]                     alloc_region,

  // RETIRE READ
  input  logic [mru_pkg::INDEX_WIDTH-1:0] retire_index,
  output logic [11:0]                     retire_tag,
  output logic [16:0]                     retire_region,

  // MARK READS
  input  logic                            mark_read_a,
  input  logic [mru_pkg::INDEX_WIDTH-1:0] mark_index_a,
  output logic [16:0]                     mark_region_a,
  input  logic                            mark_read_b,
  input  logic [mru_pkg::INDEX_WIDTH-1:0] mark_index_b,
  output logic [16:0]                     mark_region_b
);

  localparam int DEPTH = mru_pkg::TRACKER_DEPTH;

  logic [11:0] tag_q    [DEPTH];
  logic [16:0] region_q [DEPTH];

  // ENTRIES
  // Entries carry no reset because every read lies between RETIRE and HEAD, where each entry
  // has been written.
  always_ff @(posedge core_clk) begin
    if (alloc_valid) begin
      tag_q[alloc_index]    <= alloc_tag;
      region_q[alloc_index] <= alloc_region;
    end
  end

  // RETIRE READ
  // The completion port register holds this read, so the retire port has no register here.
  assign retire_tag    = tag_q[retire_index];
  assign retire_region = region_q[retire_index];

  // MARK READ REGISTERS
  always_ff @(posedge core_clk) begin
    if (mark_read_a) begin
      mark_region_a <= region_q[mark_index_a];
    end
  end

  always_ff @(posedge core_clk) begin
    if (mark_read_b) begin
      mark_region_b <= region_q[mark_index_b];
    end
  end

endmodule
