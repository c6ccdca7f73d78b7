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
  input  logic         retire_step,      // RETIRE advances at the coming edge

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
  input  logic         scan_data_valid,
  input  logic [63:0]  scan_data,

  // STATUS
  output logic [31:0]  streamed_count,
  output logic [3:0]   table_count,
  output logic         rgn_done_error
);

  localparam int ENTRIES = 8;

  logic                      resync_en_q;      // CTRL.RESYNC_EN taken beside the walker
  logic                      live_a_q;
  logic                      live_b_q;
  logic                      running;
  logic [15:0]               retire_seq_q;     // RETIRE, kept beside the walker

  // TABLE
  logic [ENTRIES-1:0]        entry_valid_q;
  logic [ENTRIES-1:0][16:0]  entry_region_q;
  logic [ENTRIES-1:0]        entry_flag_q;     // region marked or written while streamed
  logic [ENTRIES-1:0]        entry_done_q;
  logic [ENTRIES-1:0][15:0]  entry_hold_q;     // HEAD when the copy completed
  logic [ENTRIES-1:0]        entry_passed_q;   // RETIRE has reached entry_hold_q
  logic [ENTRIES-1:0][15:0]  entry_lag;        // next RETIRE less the present hold point
  logic [15:0]               head_lag;         // next RETIRE less HEAD
  logic [ENTRIES-1:0]        kept_reached_q;   // next RETIRE reaches the present hold point
  logic                      head_reached_q;   // next RETIRE reaches HEAD
  logic [ENTRIES-1:0]        renewed_q;        // the hold point took HEAD last cycle
  logic [ENTRIES-1:0]        reached;          // RETIRE has reached entry_hold_q
  logic [15:0]               retire_seq_next;
  logic [ENTRIES-1:0]        passing;          // entry_passed_q of the next cycle
  logic [ENTRIES-1:0]        due;              // released in the next cycle unless a done comes
  logic [ENTRIES-1:0]        mark_hit;
  logic [ENTRIES-1:0]        retire_hit;
  logic [ENTRIES-1:0]        done_hit;
  logic [ENTRIES-1:0]        word_hit;         // entry lies in the word being requested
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
  logic [ENTRIES-1:0]        chosen_q;         // entry whose release is under way
  logic [16:0]               chosen_region_q;
  logic                      chosen_live;
  logic                      chosen_dirty;
  logic                      chosen_wait;

  // INSERT
  logic [ENTRIES-1:0]        free_pick;
  logic                      insert;

  // SCAN
  logic [10:0]               scan_word_q;
  logic                      scan_take;
  logic [1:0]                flight_valid_q;   // words requested and not arrived, oldest first
  logic [1:0][10:0]          flight_index_q;
  logic [1:0]                flight_drop_q;    // the word follows a dirty one and is dropped
  logic [1:0]                flight_valid;
  logic [1:0][10:0]          flight_index;
  logic [1:0]                flight_drop;
  logic [63:0]               arrive_word;
  logic                      arrive_keep;
  logic                      rewind;           // a dirty word arrived, so the scan restarts after it
  logic [10:0]               held_index_q;
  logic [63:0]               held_word_q;      // set bits of held_index_q not yet streamed
  logic [63:0]               table_mask;
  logic [63:0]               table_mask_q;     // table regions of the word being read
  logic [63:0]               lowest_bit;
  logic [5:0]                lowest_index;
  logic [63:0]               lowest_bit_q;     // lowest set bit of held_word_q a cycle ago
  logic [5:0]                lowest_index_q;
  logic                      held_steady_q;    // held_word_q is unchanged since last cycle

  logic                      rgn_valid_q;
  logic [16:0]               rgn_number_q;
  logic [ENTRIES-1:0]        rgn_entry_q;      // table entry of the region on mesh_rgn_number
  logic                      taken_q;          // the copy engine took a region last cycle
  logic [15:0]               streamed_low_q;
  logic [15:0]               streamed_high_q;
  logic                      low_full;

  // The enable comes from the register block at the far edge, so it is registered here and
  // offers start and stop a cycle after it changes.
  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      resync_en_q <= 1'b0;
    end else begin
      resync_en_q <= resync_en;
    end
  end

  // The merge and the walker sit on opposite sides of the keep-out, so the walker keeps its own
  // copies of the path state and of RETIRE. Each follows the same inputs as the merge's copy, from
  // the same reset, and holds the same value in every cycle.
  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      live_a_q     <= 1'b0;
      live_b_q     <= 1'b0;
      retire_seq_q <= 16'd0;
    end else begin
      live_a_q     <= live_a;
      live_b_q     <= live_b;
      retire_seq_q <= retire_seq_q + {15'd0, retire_step};
    end
  end

  assign running = resync_en_q && live_a_q && live_b_q;

  assign retire_seq_next = rst_core ? 16'd0 : (retire_seq_q + {15'd0, retire_step});
  assign head_lag        = retire_seq_next - head_seq;

  always_ff @(posedge core_clk) begin
    head_reached_q <= !head_lag[15];
  end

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
      word_hit[entry]   = entry_valid_q[entry] && (entry_region_q[entry][16:6] == flight_index_q[0]);
      reached[entry]    = renewed_q[entry] ? head_reached_q : kept_reached_q[entry];
      due[entry]        = entry_valid_q[entry] && entry_done_q[entry] && reached[entry];
      passing[entry]    = due[entry] && !done_hit[entry];
      releasable[entry] = entry_valid_q[entry] && entry_done_q[entry] && entry_passed_q[entry];
    end
  end

  assign table_full = &entry_valid_q;

  // The count is formed from the valid bits rather than kept in a counter. The placer puts such
  // a counter beside the register port on the far edge, and its update then carries this
  // cycle's insert and release decisions across the die.
  always_comb begin
    table_count = 4'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      table_count = table_count + {3'd0, entry_valid_q[entry]};
    end
  end

  // RELEASE
  // One entry is released per cycle. It is chosen a cycle ahead from the hold check that
  // entry_passed_q is about to take, so the clear request and its region come from flops
  // without delaying the release. The choice is checked again in the cycle it acts, which also
  // drops it when a second done has restarted the entry's wait. The
  // log refuses a clear for the region of the mark it reports in the same cycle, and the
  // request is withdrawn a cycle later when that report has set the flag. A retire report
  // needs no such guard, because every line older than the hold point was reported a cycle
  // before entry_passed_q could rise.
  always_comb begin
    release_pick   = '0;
    release_region = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (due[entry] && !chosen_q[entry]) begin
        release_pick   = '0;
        release_pick[entry] = 1'b1;
        release_region = entry_region_q[entry];
      end
    end
  end

  assign chosen_live   = |(chosen_q & releasable);
  assign chosen_dirty  = |(chosen_q & entry_flag_q);
  assign chosen_wait   = chosen_live && !chosen_dirty && !clear_ready;
  assign clear_valid   = chosen_live && !chosen_dirty;
  assign clear_region  = chosen_region_q;
  assign release_taken = (chosen_live && !chosen_wait) ? chosen_q : '0;

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      chosen_q <= '0;
    end else if (!chosen_wait) begin
      chosen_q <= release_pick;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!chosen_wait) begin
      chosen_region_q <= release_region;
    end
  end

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

  // A region is inserted only into an empty port register, so mesh_rgn_ready reaches no table
  // state. That offers at most one region every two cycles, which leaves a cycle to find the
  // next set bit of the held word in flops. An insert waits for a cycle after the word changes.
  assign insert = running
               && (held_word_q != 64'd0)
               && held_steady_q
               && !table_full
               && !rgn_valid_q;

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
        entry_region_q[entry] <= {held_index_q, lowest_index_q};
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

    // The hold comparison is made a cycle ahead on the next RETIRE, for the present hold point
    // and for HEAD, and the one that the hold point takes is picked from flops. The release
    // choice then starts from flops and no subtraction waits for the done match.
    assign entry_lag[entry] = retire_seq_next - entry_hold_q[entry];

    always_ff @(posedge core_clk) begin
      kept_reached_q[entry] <= !entry_lag[entry][15];
      renewed_q[entry]      <= done_hit[entry];
    end

    // A later completion for the same entry moves its hold point, so the stale comparison is
    // dropped for a cycle.
    always_ff @(posedge core_clk) begin
      if (rst_core) begin
        entry_passed_q[entry] <= 1'b0;
      end else begin
        entry_passed_q[entry] <= passing[entry];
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
  // Two words can be in flight, because a word arrives with scan_data_valid five or more
  // cycles after its request, and the next is requested as one arrives. Once a word with set
  // bits arrives, the words requested after it are dropped when they arrive, and the scan
  // restarts at the word after it when that word has been streamed. No word is requested in a cycle that requests a clear. The table loses that
  // entry at the end of the cycle, before the mask is formed, while the read would still see
  // the bit set. The log holds off later clears until the word is read.
  assign scan_valid = running
                   && !sweep_busy
                   && (!flight_valid_q[1] || scan_data_valid)
                   && !clear_valid
                   && (held_word_q == 64'd0);
  assign scan_word  = scan_word_q;
  assign scan_take  = scan_valid && scan_ready;

  assign arrive_word = scan_data & ~table_mask_q;
  assign arrive_keep = scan_data_valid && !flight_drop_q[0] && !sweep_busy;
  assign rewind      = arrive_keep && (arrive_word != 64'd0);

  always_comb begin
    flight_valid = flight_valid_q;
    flight_index = flight_index_q;
    flight_drop  = flight_drop_q;
    if (scan_data_valid) begin
      flight_valid = {1'b0, flight_valid_q[1]};
      flight_index = {flight_index_q[1], flight_index_q[1]};
      flight_drop  = {1'b0, flight_drop_q[1]};
    end
    if (scan_take) begin
      if (flight_valid[0]) begin
        flight_valid[1] = 1'b1;
        flight_index[1] = scan_word_q;
        flight_drop[1]  = 1'b0;
      end else begin
        flight_valid[0] = 1'b1;
        flight_index[0] = scan_word_q;
        flight_drop[0]  = 1'b0;
      end
    end
    if (rewind) begin
      flight_drop = flight_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      scan_word_q    <= 11'd0;
      flight_valid_q <= 2'b00;
      flight_drop_q  <= 2'b00;
    end else begin
      flight_valid_q <= flight_valid;
      flight_drop_q  <= flight_drop;
      if (rewind) begin
        scan_word_q <= flight_index_q[0] + 11'd1;
      end else if (scan_take) begin
        scan_word_q <= scan_word_q + 11'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    flight_index_q <= flight_index;
  end

  always_ff @(posedge core_clk) begin
    if (arrive_keep) begin
      held_index_q <= flight_index_q[0];
    end
  end

  // HELD WORD
  // Regions already in the table are taken out when the word arrives, by a mask formed in the
  // cycle before from the oldest word requested. No region of that word enters the table in
  // between, and one released then without a clear stays dirty and is found on the next pass.
  always_comb begin
    table_mask = 64'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (word_hit[entry]) begin
        table_mask[entry_region_q[entry][5:0]] = 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    table_mask_q <= table_mask;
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

  always_ff @(posedge core_clk) begin
    lowest_bit_q   <= lowest_bit;
    lowest_index_q <= lowest_index;
  end

  // A log sweep rewrites every word, so the held copy is dropped.
  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      held_word_q   <= 64'd0;
      held_steady_q <= 1'b0;
    end else begin
      held_steady_q <= !sweep_busy && !scan_data_valid && !insert;
      if (sweep_busy) begin
        held_word_q <= 64'd0;
      end else if (arrive_keep) begin
        held_word_q <= arrive_word;
      end else if (insert) begin
        held_word_q <= held_word_q & ~lowest_bit_q;
      end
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
      rgn_number_q <= {held_index_q, lowest_index_q};
      rgn_entry_q  <= free_pick;
    end
  end

  assign mesh_rgn_valid  = rgn_valid_q;
  assign mesh_rgn_number = rgn_number_q;

  // STREAMED COUNT
  // The count follows the transfer a cycle late, so mesh_rgn_ready drives a single flop, and
  // it is kept in two halves, the upper one stepping when the lower one wraps.
  assign low_full = (streamed_low_q == 16'hFFFF);

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      taken_q         <= 1'b0;
      streamed_low_q  <= 16'd0;
      streamed_high_q <= 16'd0;
    end else begin
      taken_q <= rgn_valid_q && mesh_rgn_ready;
      if (taken_q) begin
        streamed_low_q <= streamed_low_q + 16'd1;
      end
      if (taken_q && low_full) begin
        streamed_high_q <= streamed_high_q + 16'd1;
      end
    end
  end

  assign streamed_count = {streamed_high_q, streamed_low_q};

endmodule
