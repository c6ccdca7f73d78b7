// Resync walker that streams dirty regions to the copy engine.
module mru_resync (
  // CLOCK AND RESET
  input  logic         core_clk,
  input  logic         rst_core,

  // REGION STREAM
  output logic         mesh_rgn_valid,
  input  logic         mesh_rgn_ready,
  output logic [16:0]  mesh_rgn_number,
  input  logic         mesh_rgn_done_valid,
  input  logic [16:0]  mesh_rgn_done_number,

  // CONTROL
  input  logic         resync_en,
  input  logic         live_a,
  input  logic         live_b,
  input  logic         sweep_busy,
  input  logic [15:0]  head_seq,
  input  logic [15:0]  retire_seq,

  // REPORTS
  input  logic         retire_report_valid,
  input  logic [16:0]  retire_report_region,
  input  logic         mark_report_valid,
  input  logic [16:0]  mark_report_region,

  // LOG
  output logic         clear_valid,
  input  logic         clear_ready,
  output logic [16:0]  clear_region,
  output logic         scan_valid,
  input  logic         scan_ready,
  output logic [10:0]  scan_word,
  input  logic [63:0]  scan_data,

  // STATUS
  output logic [31:0]  streamed_count,
  output logic [3:0]   table_count,
  output logic         rgn_done_error
);

  localparam int ENTRIES = 8;

  logic                      running;

  // TABLE
  logic [ENTRIES-1:0]        entry_valid_q;
  logic [ENTRIES-1:0][16:0]  entry_region_q;
  logic [ENTRIES-1:0]        entry_flag_q;     // region marked or written while streamed
  logic [ENTRIES-1:0]        entry_done_q;
  logic [ENTRIES-1:0][15:0]  entry_hold_q;     // HEAD when the copy completed
  logic [ENTRIES-1:0]        entry_passed_q;   // RETIRE has reached entry_hold_q
  logic [ENTRIES-1:0][15:0]  entry_lag;
  logic [ENTRIES-1:0]        mark_hit;
  logic [ENTRIES-1:0]        retire_hit;
  logic [ENTRIES-1:0]        done_hit;
  logic [ENTRIES-1:0]        word_hit;         // entry lies in the word being read
  logic [ENTRIES-1:0]        watched;          // entry handed to the copy engine
  logic                      table_full;

  // COMPLETIONS
  logic                      done_valid_q;
  logic [16:0]               done_number_q;

  // RELEASE
  logic [ENTRIES-1:0]        releasable;
  logic [ENTRIES-1:0]        release_pick;
  logic [ENTRIES-1:0]        release_taken;
  logic [16:0]               release_region;
  logic                      release_dirty;
  logic                      release_any;

  // INSERT
  logic [ENTRIES-1:0]        free_pick;
  logic                      insert;

  // SCAN
  logic [10:0]               scan_word_q;
  logic                      scan_wait_q;      // scan_data holds the word this cycle
  logic [10:0]               held_index_q;
  logic [63:0]               held_word_q;      // set bits of held_index_q not yet streamed
  logic [63:0]               table_mask;
  logic [63:0]               lowest_bit;
  logic [5:0]                lowest_index;

  logic                      rgn_valid_q;
  logic [16:0]               rgn_number_q;
  logic [ENTRIES-1:0]        rgn_entry_q;      // table entry of the region on mesh_rgn_number
  logic [31:0]               streamed_q;

  assign running = resync_en && live_a && live_b;

  // COMPLETION INPUT
  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      done_valid_q <= 1'b0;
    end else begin
      done_valid_q <= mesh_rgn_done_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (mesh_rgn_done_valid) begin
      done_number_q <= mesh_rgn_done_number;
    end
  end

  // TABLE MATCHES
  // Reports count only once the copy engine holds the region, since the copy starts later and
  // covers every line written before it.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      watched[entry]    = entry_valid_q[entry] && !(rgn_valid_q && rgn_entry_q[entry]);
      mark_hit[entry]   = mark_report_valid && watched[entry]
                       && (entry_region_q[entry] == mark_report_region);
      retire_hit[entry] = retire_report_valid && watched[entry]
                       && (entry_region_q[entry] == retire_report_region);
      done_hit[entry]   = done_valid_q && entry_valid_q[entry]
                       && (entry_region_q[entry] == done_number_q);
      word_hit[entry]   = entry_valid_q[entry] && (entry_region_q[entry][16:6] == held_index_q);
      entry_lag[entry]  = retire_seq - entry_hold_q[entry];
      releasable[entry] = entry_valid_q[entry] && entry_done_q[entry] && entry_passed_q[entry];
    end
  end

  assign table_full = &entry_valid_q;

  always_comb begin
    table_count = 4'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      table_count = table_count + {3'd0, entry_valid_q[entry]};
    end
  end

  // RELEASE
  // One entry is released per cycle. The log refuses a clear for the region of the mark it
  // reports in the same cycle, and the request is withdrawn a cycle later when that report has
  // set the flag. A retire report needs no such guard, because every line older than the hold
  // point was reported a cycle before entry_passed_q could rise.
  always_comb begin
    release_pick   = '0;
    release_region = '0;
    release_dirty  = 1'b0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (releasable[entry]) begin
        release_pick   = '0;
        release_pick[entry] = 1'b1;
        release_region = entry_region_q[entry];
        release_dirty  = entry_flag_q[entry];
      end
    end
  end

  assign release_any   = |release_pick;
  assign clear_valid   = release_any && !release_dirty;
  assign clear_region  = release_region;
  assign release_taken = (release_dirty || clear_ready) ? release_pick : '0;

  // INSERT
  always_comb begin
    free_pick = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid_q[entry]) begin
        free_pick = '0;
        free_pick[entry] = 1'b1;
      end
    end
  end

  assign insert = running
               && (held_word_q != 64'd0)
               && !table_full
               && (!rgn_valid_q || mesh_rgn_ready);

  // TABLE ENTRIES
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    always_ff @(posedge core_clk) begin
      if (rst_core) begin
        entry_valid_q[entry] <= 1'b0;
      end else if (insert && free_pick[entry]) begin
        entry_valid_q[entry] <= 1'b1;
      end else if (release_taken[entry]) begin
        entry_valid_q[entry] <= 1'b0;
      end
    end

    always_ff @(posedge core_clk) begin
      if (insert && free_pick[entry]) begin
        entry_region_q[entry] <= {held_index_q, lowest_index};
        entry_flag_q[entry]   <= 1'b0;
        entry_done_q[entry]   <= 1'b0;
      end else begin
        if (mark_hit[entry] || retire_hit[entry]) begin
          entry_flag_q[entry] <= 1'b1;
        end
        if (done_hit[entry]) begin
          entry_done_q[entry] <= 1'b1;
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (done_hit[entry]) begin
        entry_hold_q[entry] <= head_seq;
      end
    end

    // A later completion for the same entry moves its hold point, so the stale comparison is
    // dropped for a cycle.
    always_ff @(posedge core_clk) begin
      if (rst_core) begin
        entry_passed_q[entry] <= 1'b0;
      end else begin
        entry_passed_q[entry] <= entry_done_q[entry] && !done_hit[entry] && !entry_lag[entry][15];
      end
    end
  end

  // COMPLETION ERROR
  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      rgn_done_error <= 1'b0;
    end else begin
      rgn_done_error <= done_valid_q && !(|done_hit);
    end
  end

  // SCAN READ
  // No word is read in a cycle that requests a clear. The table loses that entry at the end of
  // the cycle, before the word arrives, while the read would still see the bit set.
  assign scan_valid = running
                   && !sweep_busy
                   && !scan_wait_q
                   && !clear_valid
                   && (held_word_q == 64'd0);
  assign scan_word  = scan_word_q;

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      scan_word_q  <= 11'd0;
      scan_wait_q  <= 1'b0;
      held_index_q <= 11'd0;
    end else begin
      scan_wait_q <= scan_valid && scan_ready;
      if (scan_valid && scan_ready) begin
        scan_word_q  <= scan_word_q + 11'd1;
        held_index_q <= scan_word_q;
      end
    end
  end

  // HELD WORD
  // Regions already in the table are taken out when the word arrives. A region released
  // later without a clear stays dirty and is found on the next pass.
  always_comb begin
    table_mask = 64'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (word_hit[entry]) begin
        table_mask[entry_region_q[entry][5:0]] = 1'b1;
      end
    end
  end

  assign lowest_bit = held_word_q & (~held_word_q + 64'd1);

  always_comb begin
    lowest_index = 6'd0;
    for (int position = 0; position < 64; position++) begin
      if (lowest_bit[position]) begin
        lowest_index = lowest_index | 6'(position);
      end
    end
  end

  // A log sweep rewrites every word, so the held copy is dropped.
  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      held_word_q <= 64'd0;
    end else if (sweep_busy) begin
      held_word_q <= 64'd0;
    end else if (scan_wait_q) begin
      held_word_q <= scan_data & ~table_mask;
    end else if (insert) begin
      held_word_q <= held_word_q & ~lowest_bit;
    end
  end

  // REGION STREAM
  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      rgn_valid_q <= 1'b0;
    end else if (insert) begin
      rgn_valid_q <= 1'b1;
    end else if (mesh_rgn_ready) begin
      rgn_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (insert) begin
      rgn_number_q <= {held_index_q, lowest_index};
      rgn_entry_q  <= free_pick;
    end
  end

  assign mesh_rgn_valid  = rgn_valid_q;
  assign mesh_rgn_number = rgn_number_q;

  // STREAMED COUNT
  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      streamed_q <= 32'd0;
    end else if (rgn_valid_q && mesh_rgn_ready) begin
      streamed_q <= streamed_q + 32'd1;
    end
  end

  assign streamed_count = streamed_q;

endmodule
