// Tag and region of every outstanding line, held in flops.
module mru_tracker (
  // CLOCK AND RESET
  input  logic                            core_clk,
  input  logic                            rst_core,

  // ALLOCATION
  input  logic                            alloc_valid,
  input  logic [mru_pkg::INDEX_WIDTH-1:0] alloc_index,
  input  logic [11:0]                     alloc_tag,
  input  logic [16:0]                     alloc_region,

  // RETIRE READ
  input  logic                            retire_fetch,   // step to the next entry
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

  localparam int IW     = mru_pkg::INDEX_WIDTH;
  localparam int DEPTH  = mru_pkg::TRACKER_DEPTH;
  localparam int SLOTS  = 16;                          // entries per group
  localparam int GROUPS = (DEPTH + SLOTS - 1) / SLOTS;
  localparam int COPIES = 8;                           // write stage copies, one per eighth
  localparam int SPAN   = (DEPTH + COPIES - 1) / COPIES;
  localparam int HALF   = (DEPTH + 1) / 2;             // entries per mark select copy
  localparam int LAST_GROUP = (DEPTH - 1) / SLOTS;
  localparam int LAST_SLOT  = (DEPTH - 1) % SLOTS;

  logic [11:0]       tag_q    [DEPTH];
  logic [16:0]       region_q [DEPTH];

  // WRITE STAGE
  logic [COPIES-1:0]              write_valid_q;
  logic [COPIES-1:0][GROUPS-1:0]  write_group_q;
  logic [COPIES-1:0][SLOTS-1:0]   write_slot_q;
  logic [COPIES-1:0][11:0]        write_tag_q;
  logic [COPIES-1:0][16:0]        write_region_q;

  // READ ADDRESSES
  logic [GROUPS-1:0] tag_group_q;      // retire address, copy for the tag
  logic [SLOTS-1:0]  tag_slot_q;
  logic [GROUPS-1:0] retire_group_q;   // retire address, copy for the region
  logic [SLOTS-1:0]  retire_slot_q;
  logic [1:0][GROUPS-1:0] mark_group_a_q;   // one copy for each half of the array
  logic [1:0][SLOTS-1:0]  mark_slot_a_q;
  logic [1:0][GROUPS-1:0] mark_group_b_q;
  logic [1:0][SLOTS-1:0]  mark_slot_b_q;

  logic [DEPTH-1:0]  tag_select;
  logic [DEPTH-1:0]  retire_select;
  logic [DEPTH-1:0]  mark_select_a;
  logic [DEPTH-1:0]  mark_select_b;
  logic [11:0]       retire_tag_next;
  logic [16:0]       retire_region_next;
  logic [16:0]       mark_region_a_next;
  logic [16:0]       mark_region_b_next;
  logic [GROUPS-1:0][16:0] mark_part_a;     // selected entry within each group, or zero
  logic [GROUPS-1:0][16:0] mark_part_b;
  logic [GROUPS-1:0][16:0] mark_part_a_q;
  logic [GROUPS-1:0][16:0] mark_part_b_q;

  // INDEX DECODE
  function automatic logic [GROUPS-1:0] group_of(logic [IW-5:0] high);
    group_of = '0;
    for (int group = 0; group < GROUPS; group++) begin
      group_of[group] = (high == (IW-4)'(group));
    end
  endfunction

  function automatic logic [SLOTS-1:0] slot_of(logic [3:0] low);
    slot_of = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_of[slot] = (low == 4'(slot));
    end
  endfunction

  // NEXT ENTRY IN RING ORDER
  function automatic logic [GROUPS-1:0] group_after(logic [GROUPS-1:0] group, logic [SLOTS-1:0] slot);
    if (group[LAST_GROUP] && slot[LAST_SLOT]) begin
      group_after = GROUPS'(1);
    end else if (slot[SLOTS-1]) begin
      group_after = {group[GROUPS-2:0], group[GROUPS-1]};
    end else begin
      group_after = group;
    end
  endfunction

  function automatic logic [SLOTS-1:0] slot_after(logic [GROUPS-1:0] group, logic [SLOTS-1:0] slot);
    if (group[LAST_GROUP] && slot[LAST_SLOT]) begin
      slot_after = SLOTS'(1);
    end else begin
      slot_after = {slot[SLOTS-2:0], slot[SLOTS-1]};
    end
  endfunction

  // WRITE STAGE
  // The allocation is registered with its index decoded, so the array's enables and data are
  // driven from flops beside it. Each eighth of the array has its own copy of the valid bit,
  // the decoded index and the data, so no flop drives more than an eighth of the entries.
  always_ff @(posedge core_clk) begin
    for (int copy = 0; copy < COPIES; copy++) begin
      write_group_q[copy]  <= group_of(alloc_index[IW-1:4]);
      write_slot_q[copy]   <= slot_of(alloc_index[3:0]);
      write_valid_q[copy]  <= alloc_valid;
      write_tag_q[copy]    <= alloc_tag;
      write_region_q[copy] <= alloc_region;
    end
  end

  // ENTRIES
  // Entries carry no reset because every read lies between RETIRE and HEAD, where each entry
  // has been written.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    always_ff @(posedge core_clk) begin
      if (write_valid_q[entry / SPAN]
          && write_group_q[entry / SPAN][entry / SLOTS]
          && write_slot_q[entry / SPAN][entry % SLOTS]) begin
        tag_q[entry]    <= write_tag_q[entry / SPAN];
        region_q[entry] <= write_region_q[entry / SPAN];
      end
    end
  end

  // READ PORTS
  // Every read port holds its index as a one-hot group and slot, then registers the entry it
  // selects, so both the select tree and the wire to the reader start from flops. The mark
  // walkers give the index of a read from their own register, a cycle after they issue it. A
  // mark read registers the selected entry within each group first and joins the groups in the
  // next cycle, so its region comes two cycles after the index is registered. An index given
  // in the cycle after the allocation already reads the new entry, because the array is
  // written as that index is registered.

  // RETIRE POINTER
  // Retire reads are in ring order, so the port keeps its own pointer and steps it on each
  // fetch. Only the fetch flag then crosses from the merge, and it reaches the pointer through
  // one multiplexer. The pointer is kept twice, so no select drives more than the 17 bits of a
  // region.
  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      tag_group_q    <= GROUPS'(1);
      tag_slot_q     <= SLOTS'(1);
      retire_group_q <= GROUPS'(1);
      retire_slot_q  <= SLOTS'(1);
    end else if (retire_fetch) begin
      tag_group_q    <= group_after(tag_group_q, tag_slot_q);
      tag_slot_q     <= slot_after(tag_group_q, tag_slot_q);
      retire_group_q <= group_after(retire_group_q, retire_slot_q);
      retire_slot_q  <= slot_after(retire_group_q, retire_slot_q);
    end
  end

  // Each mark read index is kept twice, one copy for each half of the array.
  always_ff @(posedge core_clk) begin
    if (mark_read_a) begin
      for (int half = 0; half < 2; half++) begin
        mark_group_a_q[half] <= group_of(mark_index_a[IW-1:4]);
        mark_slot_a_q[half]  <= slot_of(mark_index_a[3:0]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (mark_read_b) begin
      for (int half = 0; half < 2; half++) begin
        mark_group_b_q[half] <= group_of(mark_index_b[IW-1:4]);
        mark_slot_b_q[half]  <= slot_of(mark_index_b[3:0]);
      end
    end
  end

  // READ SELECTS
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_select
    assign tag_select[entry]    = tag_group_q[entry / SLOTS] && tag_slot_q[entry % SLOTS];
    assign retire_select[entry] = retire_group_q[entry / SLOTS] && retire_slot_q[entry % SLOTS];
    assign mark_select_a[entry] = mark_group_a_q[entry / HALF][entry / SLOTS]
                               && mark_slot_a_q[entry / HALF][entry % SLOTS];
    assign mark_select_b[entry] = mark_group_b_q[entry / HALF][entry / SLOTS]
                               && mark_slot_b_q[entry / HALF][entry % SLOTS];
  end

  // READ DATA
  always_comb begin
    retire_tag_next    = '0;
    retire_region_next = '0;
    mark_part_a        = '0;
    mark_part_b        = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      retire_tag_next    = retire_tag_next    | ({12{tag_select[entry]}} & tag_q[entry]);
      retire_region_next = retire_region_next | ({17{retire_select[entry]}} & region_q[entry]);
      mark_part_a[entry / SLOTS] = mark_part_a[entry / SLOTS]
                                 | ({17{mark_select_a[entry]}} & region_q[entry]);
      mark_part_b[entry / SLOTS] = mark_part_b[entry / SLOTS]
                                 | ({17{mark_select_b[entry]}} & region_q[entry]);
    end
  end

  always_ff @(posedge core_clk) begin
    mark_part_a_q <= mark_part_a;
    mark_part_b_q <= mark_part_b;
  end

  always_comb begin
    mark_region_a_next = '0;
    mark_region_b_next = '0;
    for (int group = 0; group < GROUPS; group++) begin
      mark_region_a_next = mark_region_a_next | mark_part_a_q[group];
      mark_region_b_next = mark_region_b_next | mark_part_b_q[group];
    end
  end

  always_ff @(posedge core_clk) begin
    retire_tag    <= retire_tag_next;
    retire_region <= retire_region_next;
    mark_region_a <= mark_region_a_next;
    mark_region_b <= mark_region_b_next;
  end

endmodule
