package mru_ref_model;

  // FORMATS
  localparam int REGION_BITS = 17;
  localparam int REGIONS     = 1 << REGION_BITS;

  typedef struct {
    logic [511:0] data;                // beat 1 above beat 0
    logic [63:0]  be;                  // beat 1 above beat 0
    logic [47:0]  hdr;                 // taken from beat 0
    int           region;
    int           region_other;        // region under the previous window base, or -1
    longint       beat0_cycle;
    longint       accept_cycle;
  } line_t;

  // PATH STATES
  typedef enum logic [1:0] {
    STATE_DOWN    = 2'd0,
    STATE_UP_WAIT = 2'd1,
    STATE_LIVE    = 2'd2,
    STATE_RETRAIN = 2'd3
  } path_state_e;

  // SIDEBAND CODES
  localparam logic [3:0] CODE_PATH_UP       = 4'h1;
  localparam logic [3:0] CODE_PATH_DOWN     = 4'h2;
  localparam logic [3:0] CODE_RETRAIN_START = 4'h3;
  localparam logic [3:0] CODE_RETRAIN_DONE  = 4'h4;

  // REGISTERS
  localparam logic [7:0] OFFSET_ID          = 8'h00;
  localparam logic [7:0] OFFSET_CTRL        = 8'h04;
  localparam logic [7:0] OFFSET_WINDOW_BASE = 8'h08;
  localparam logic [7:0] OFFSET_LOG_CMD     = 8'h0C;
  localparam logic [7:0] OFFSET_STATUS      = 8'h10;
  localparam logic [7:0] OFFSET_OCCUPANCY   = 8'h14;
  localparam logic [7:0] OFFSET_PATH_A      = 8'h18;
  localparam logic [7:0] OFFSET_PATH_B      = 8'h1C;
  localparam logic [7:0] OFFSET_ERROR       = 8'h20;
  localparam logic [7:0] OFFSET_STREAMED    = 8'h24;

  localparam logic [31:0] ID_RESET          = 32'h4D52_0001;
  localparam logic [31:0] CTRL_MASK         = 32'h0000_0001;
  localparam logic [31:0] WINDOW_BASE_MASK  = 32'h003F_FFFF;
  localparam logic [31:0] ERROR_MASK        = 32'h0000_003F;

  localparam int BIT_FRAMING     = 0;
  localparam int BIT_ACK_RANGE_A = 1;
  localparam int BIT_ACK_RANGE_B = 2;
  localparam int BIT_SB_CODE_A   = 3;
  localparam int BIT_SB_CODE_B   = 4;
  localparam int BIT_RGN_DONE    = 5;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // LATENCIES IN CORE CYCLES
  localparam int ACK_TO_RETIRE       = 5;     // allowance in the round trip, acknowledge edge to tag
  localparam int LIMIT_INGRESS       = 11;
  localparam int LIMIT_PATH_DOWN     = 12;
  localparam int SWEEP_CYCLES        = 256;
  localparam int RESYNC_TABLE        = 8;
  localparam real ROUND_TRIP_NS      = 480.0;

  // Domain resets act 2 to 3 domain cycles after the pin falls and end 4 to 5 after it rises.
  localparam int RESET_ASSERT_MAX    = 3;
  localparam int RESET_RELEASE_MIN   = 4;
  localparam int RESET_RELEASE_MAX   = 5;

  function automatic logic [639:0] flit_image(line_t line, logic [15:0] seq);
    return {seq, line.be[63:32], line.be[31:0], line.hdr, line.data};
  endfunction

  function automatic int region_of(logic [47:0] hdr, logic [21:0] base);
    logic [21:0] offset;
    offset = hdr[35:14] - base;
    return int'(offset[16:0]);
  endfunction

  function automatic logic [11:0] tag_of(logic [47:0] hdr);
    return hdr[47:36];
  endfunction

  function automatic bit code_known(logic [3:0] code);
    return code inside {CODE_PATH_UP, CODE_PATH_DOWN, CODE_RETRAIN_START, CODE_RETRAIN_DONE};
  endfunction

  // The UP_WAIT to LIVE step is taken inside the block, not by a message.
  function automatic path_state_e next_state(path_state_e state, logic [3:0] code);
    case (state)
      STATE_DOWN:    return (code == CODE_PATH_UP) ? STATE_UP_WAIT : state;
      STATE_UP_WAIT: return (code == CODE_PATH_DOWN) ? STATE_DOWN : state;
      STATE_LIVE: begin
        if (code == CODE_RETRAIN_START) return STATE_RETRAIN;
        if (code == CODE_PATH_DOWN) return STATE_DOWN;
        return state;
      end
      default: begin
        if (code == CODE_RETRAIN_DONE) return STATE_LIVE;
        if (code == CODE_PATH_DOWN) return STATE_DOWN;
        return state;
      end
    endcase
  endfunction

  function automatic bit is_live(path_state_e state);
    return state == STATE_LIVE || state == STATE_RETRAIN;
  endfunction

  // Position of a 16-bit number in the absolute count, taken nearest to nearby.
  function automatic longint unwrap(logic [15:0] value, longint nearby);
    logic [15:0] delta;
    delta = value - nearby[15:0];
    return nearby + longint'($signed(delta));
  endfunction

  // LINES, PATHS AND REGIONS
  class mru_model;

    line_t       lines[longint];          // by absolute number since the last core reset
    int          line_region[longint];
    int          line_region_other[longint];
    longint      line_accept[longint];
    longint      head;                    // lines accepted
    longint      completed;               // completions seen
    longint      shown_at[longint];       // edge at which each line's tag appeared
    string       error;

    path_state_e state[2];
    longint      state_cycle[2];
    bit          base_known[2];
    longint      base[2];                 // absolute number of per-path sequence 0
    longint      base_low[2];
    longint      acked[2];                // one past the newest line acknowledged on the pins
    longint      ack_initial[2];
    longint      ack_history_cycle[2][$];
    longint      ack_history_value[2][$];

    logic [21:0] window_base;
    logic [21:0] window_previous;
    longint      window_cycle;

    bit          all_dirty;
    longint      dirty_cycle[int];        // last cycle a mark of the region could have happened
    longint      need_stream_after[int];  // the region must be streamed after this cycle
    longint      stream_cycle[int];
    longint      done_cycle[int];
    bit          in_copy[int];
    longint      cleared_stream[int];     // copy during which a log clear wiped the region
    longint      copy_write[int];
    longint      copy_mark[int];
    int          outstanding[int];
    longint      last_complete[int];
    longint      done_head[int];          // lines accepted when the done came, the entry's hold point
    longint      streamed;
    longint      clear_start;             // the last log clear began here
    longint      loss_from[2];
    longint      loss_cycle[2];
    bit          loss_open[2];
    longint      up_cycle[2];             // the path's last PATH_UP was taken here

    function new();
      window_base = '0;
      window_previous = '0;
      window_cycle = -1000;
      core_reset(0);
    endfunction

    // A core reset discards every line and leaves the log all ones.
    function void core_reset(longint cycle);
      lines.delete();
      line_region.delete();
      line_region_other.delete();
      line_accept.delete();
      head = 0;
      completed = 0;
      for (int p = 0; p < 2; p++) begin
        state[p] = STATE_DOWN;
        state_cycle[p] = cycle;
        base_known[p] = 0;
        base[p] = 0;
        base_low[p] = 0;
        ack_restart(p, 0);
        loss_open[p] = 0;
      end
      window_base = '0;
      window_previous = '0;
      window_cycle = -1000;
      all_dirty = 1;
      clear_start = cycle;
      dirty_cycle.delete();
      need_stream_after.delete();
      in_copy.delete();
      cleared_stream.delete();
      copy_write.delete();
      copy_mark.delete();
      outstanding.delete();
      stream_cycle.delete();
      done_cycle.delete();
      done_head.delete();
      shown_at.delete();
      last_complete.delete();
      streamed = 0;
    endfunction

    // Marks made after the clear began are kept, since the sweep holds them. A region whose table
    // entry was released before the clear is clean after it until it is streamed again. An entry
    // still held keeps its flag, set before or after the clear, and its release sets the region's
    // bit again after the sweep, so the region is streamed after its done. Where the release may
    // have come just before the clear, a second stream is allowed but not required.
    function void log_cleared(longint start);
      int regions [$];
      bit held [int];
      all_dirty = 0;
      clear_start = start;
      foreach (stream_cycle[region]) begin
        if (entry_held_at(region, start)) held[region] = 1;
        else cleared_stream[region] = stream_cycle[region];
      end
      foreach (dirty_cycle[region]) if (dirty_cycle[region] < start && !held.exists(region)) regions.push_back(region);
      foreach (regions[i]) dirty_cycle.delete(regions[i]);
      regions.delete();
      foreach (need_stream_after[region]) if (need_stream_after[region] < start) regions.push_back(region);
      foreach (regions[i]) need_stream_after.delete(regions[i]);
    endfunction

    // The region's table entry may have been held when the clear began: its copy is open, its done
    // came after the clear or a few cycles before it, or a line allocated before the done retired
    // after the clear began.
    function bit entry_held_at(int region, longint start);
      longint last;
      if (in_copy.exists(region) && in_copy[region]) return 1;
      if (!done_cycle.exists(region) || done_cycle[region] < stream_cycle[region]) return 0;
      if (done_cycle[region] >= start - 8) return 1;
      last = done_head[region] - 1;
      if (last < 0) return 0;
      if (last >= completed) return 1;
      return shown_at.exists(last) && shown_at[last] >= start - 8;
    endfunction

    // Lines accepted within a few cycles of the write may take either base.
    function void set_window_base(logic [21:0] value, longint cycle);
      window_previous = window_base;
      window_base = value;
      window_cycle = cycle;
      for (longint n = head - 1; n >= 0 && lines.exists(n) && lines[n].accept_cycle > cycle - 12; n--) begin
        int other;
        if (lines[n].region_other >= 0 || n < completed) continue;
        other = region_of(lines[n].hdr, value);
        if (other == lines[n].region) continue;
        lines[n].region_other = other;
        line_region_other[n] = other;
        foreach_region_add(other, lines[n].accept_cycle);
        if (any_path_down()) touch_region(other, cycle);
      end
    endfunction

    function bit any_path_down();
      return !is_live(state[0]) || !is_live(state[1]);
    endfunction

    function void touch_region(int region, longint cycle);
      if (region < 0) return;
      if (!dirty_cycle.exists(region) || dirty_cycle[region] < cycle) dirty_cycle[region] = cycle;
    endfunction

    // A window base written within a few cycles of a line may give either region.
    function longint add_line(line_t line);
      longint number;
      line.region = region_of(line.hdr, window_base);
      line.region_other = -1;
      if (line.accept_cycle - window_cycle < 12) begin
        line.region_other = region_of(line.hdr, window_previous);
        if (line.region_other == line.region) line.region_other = -1;
      end
      number = head;
      lines[number] = line;
      line_region[number] = line.region;
      line_region_other[number] = line.region_other;
      line_accept[number] = line.accept_cycle;
      head++;
      foreach_region_add(line.region, line.accept_cycle);
      foreach_region_add(line.region_other, line.accept_cycle);
      if (any_path_down()) begin
        touch_region(line.region, line.accept_cycle);
        touch_region(line.region_other, line.accept_cycle);
      end
      return number;
    endfunction

    function void foreach_region_add(int region, longint cycle);
      if (region < 0) return;
      outstanding[region] = outstanding.exists(region) ? outstanding[region] + 1 : 1;
      if (in_copy.exists(region) && in_copy[region] && cycle > stream_cycle[region] + 2
          && !copy_write.exists(region))
        copy_write[region] = cycle;
    endfunction

    function void foreach_region_retire(int region, longint cycle);
      if (region < 0) return;
      if (outstanding.exists(region)) outstanding[region]--;
      last_complete[region] = cycle;
    endfunction

    // An acknowledge on the pins: value is one past the newest line it covers.
    function void acknowledge(int p, longint value, longint cycle);
      if (value > acked[p]) acked[p] = value;
      ack_history_cycle[p].push_back(cycle);
      ack_history_value[p].push_back(acked[p]);
      while (ack_history_cycle[p].size() > 64) begin
        void'(ack_history_cycle[p].pop_front());
        ack_initial[p] = ack_history_value[p].pop_front();
      end
    endfunction

    function void ack_restart(int p, longint value);
      acked[p] = value;
      ack_initial[p] = value;
      ack_history_cycle[p].delete();
      ack_history_value[p].delete();
    endfunction

    // Acknowledged count after every acknowledge on the pins up to cycle.
    function longint acked_before(int p, longint cycle);
      longint value;
      value = ack_initial[p];
      for (int i = 0; i < ack_history_cycle[p].size(); i++)
        if (ack_history_cycle[p][i] <= cycle) value = ack_history_value[p][i];
      return value;
    endfunction

    // A message taken on the pins. Returns the state that the table gives.
    function path_state_e message(int p, logic [3:0] code, longint cycle);
      path_state_e previous;
      previous = state[p];
      state[p] = next_state(previous, code);
      if (state[p] != previous) state_cycle[p] = cycle;
      if (previous == STATE_DOWN && state[p] == STATE_UP_WAIT) begin
        up_cycle[p] = cycle;
        base_known[p] = 0;
        base_low[p] = head;
        ack_restart(p, head);
      end
      if (is_live(previous) && state[p] == STATE_DOWN) path_lost(p, cycle);
      return state[p];
    endfunction

    // Acknowledges up to a few cycles after the message may still be taken.
    function void path_lost(int p, longint cycle);
      longint certain;
      longint possible;
      certain = acked_before(p, cycle + 6);
      possible = acked_before(p, cycle - 8);
      if (!base_known[p]) possible = base_low[p];
      loss_from[p] = certain;
      loss_cycle[p] = cycle;
      loss_open[p] = 1;
      for (longint n = possible; n < head; n++) begin
        touch_region(line_region[n], cycle);
        touch_region(line_region_other[n], cycle);
      end
      for (longint n = certain; n < head; n++) begin
        int region;
        region = line_region[n];
        if (line_region_other[n] >= 0) continue;
        if (in_copy.exists(region) && in_copy[region] && !copy_mark.exists(region)) copy_mark[region] = cycle;
      end
    endfunction

    // Lines of a lost path up to its return, or up to now, have their regions marked. A log clear wipes
    // the marks made before it began, and holds later ones until it ends. The bench learns of the return
    // late, and a region streamed after the path-up message was already found with every mark made.
    function void close_loss(int p, longint upto, longint cycle);
      if (!loss_open[p]) return;
      loss_open[p] = 0;
      for (longint n = loss_from[p]; n < upto; n++) begin
        int region;
        if (!line_region.exists(n)) continue;
        region = line_region[n];
        touch_region(region, cycle);
        if (line_region_other[n] >= 0) begin
          touch_region(line_region_other[n], cycle);
          continue;
        end
        if (line_accept[n] < clear_start + 4) continue;
        if (stream_cycle.exists(region) && stream_cycle[region] > up_cycle[p]) continue;
        if (!need_stream_after.exists(region) || need_stream_after[region] < loss_cycle[p])
          need_stream_after[region] = loss_cycle[p];
      end
    endfunction

    // The first flit after a path comes up fixes its base. Returns 0 when no line fits.
    function bit find_base(int p, logic [639:0] flit, longint cycle);
      for (longint n = base_low[p]; n < head; n++) begin
        if (!lines.exists(n)) continue;
        if (flit[623:0] === flit_image(lines[n], 16'h0)[623:0]) begin
          base[p] = n;
          base_known[p] = 1;
          went_live(p, cycle);
          ack_restart(p, n);
          close_loss(p, n, cycle);
          return 1;
        end
      end
      return 0;
    endfunction

    function void went_live(int p, longint cycle);
      if (state[p] != STATE_UP_WAIT) return;
      state[p] = STATE_LIVE;
      state_cycle[p] = cycle;
    endfunction

    // The base is exact when no line was accepted between the message and the path going live.
    function void base_from_status(int p, longint cycle);
      if (!base_known[p] && base_low[p] == head) begin
        base[p] = head;
        base_known[p] = 1;
        ack_restart(p, head);
        close_loss(p, head, cycle);
      end
    endfunction

    // Absolute number of the line that a flit of path p carries, nearest to nearby.
    function longint line_number(int p, logic [15:0] seq, longint nearby);
      return base[p] + unwrap(seq, nearby - base[p]);
    endfunction

    function bit flit_matches(longint number, logic [639:0] flit);
      logic [15:0] seq;
      if (!lines.exists(number)) return 0;
      seq = flit[639:624];
      return flit === flit_image(lines[number], seq);
    endfunction

    // A completion on the pins. Returns 0 and sets error when it is wrong.
    // A completion on the pins. shown is the edge at which its tag appeared, one after its retire.
    function bit complete(logic [11:0] tag, longint cycle, longint shown);
      line_t line;
      if (completed >= head) begin
        error = $sformatf("completion of tag %03h with no write outstanding", tag);
        return 0;
      end
      line = lines[completed];
      if (tag !== tag_of(line.hdr)) begin
        error = $sformatf("completion %0d has tag %03h, expected %03h", completed, tag, tag_of(line.hdr));
        return 0;
      end
      for (int p = 0; p < 2; p++) begin
        if (is_live(state[p]) && base_known[p] && completed >= base[p] && acked[p] <= completed) begin
          error = $sformatf("completion %0d (tag %03h) before path %s acknowledged it", completed, tag,
                            p ? "B" : "A");
          return 0;
        end
      end
      foreach_region_retire(line.region, cycle);
      foreach_region_retire(line.region_other, cycle);
      if (line.region_other < 0) retired_in_copy(line.region, line.accept_cycle, shown);
      shown_at[completed] = shown;
      completed++;
      if (completed > 1024 && lines.exists(completed - 1024)) lines.delete(completed - 1024);
      if (completed > 1024 && shown_at.exists(completed - 1024)) shown_at.delete(completed - 1024);
      return 1;
    endfunction

    function bit region_active_since(int region, longint cycle);
      if (outstanding.exists(region) && outstanding[region] > 0) return 1;
      return last_complete.exists(region) && last_complete[region] >= cycle;
    endfunction

    // A region handed to the copy engine. Returns 0 and sets error when it is wrong.
    function bit region_streamed(int region, longint cycle);
      if (in_copy.exists(region) && in_copy[region]) begin
        error = $sformatf("region %0d streamed again before its copy completed", region);
        return 0;
      end
      if (!all_dirty) begin
        if (!dirty_cycle.exists(region)) begin
          error = $sformatf("region %0d streamed but never marked", region);
          return 0;
        end
        if (stream_cycle.exists(region) && dirty_cycle[region] < stream_cycle[region]
            && !region_active_since(region, stream_cycle[region])) begin
          error = $sformatf("region %0d streamed again with no write or mark since its last copy", region);
          return 0;
        end
      end
      if (need_stream_after.exists(region) && need_stream_after[region] < cycle) need_stream_after.delete(region);
      in_copy[region] = 1;
      stream_cycle[region] = cycle;
      copy_write.delete(region);
      copy_mark.delete(region);
      streamed++;
      return 1;
    endfunction

    function bit cleared_copy(int region);
      return cleared_stream.exists(region) && stream_cycle.exists(region)
             && cleared_stream[region] == stream_cycle[region];
    endfunction

    // A retire while the region's entry is valid flags it. The entry is made when the region is offered,
    // and it is released only once every line allocated before its done has retired.
    function void retired_in_copy(int region, longint accept, longint shown);
      if (!stream_cycle.exists(region) || shown <= stream_cycle[region] + 8 || cleared_copy(region)) return;
      if (in_copy.exists(region) && in_copy[region]) begin
        if (!copy_write.exists(region) || copy_write[region] > accept) copy_write[region] = accept;
      end else if (done_cycle.exists(region) && done_cycle[region] > stream_cycle[region]
                   && accept < done_cycle[region] - 4) begin
        if (!need_stream_after.exists(region) || need_stream_after[region] < done_cycle[region])
          need_stream_after[region] = done_cycle[region];
        touch_region(region, shown);
      end
    endfunction

    // A write or a mark during the copy keeps the region dirty, so it is streamed again.
    // The flagged release sets the region's bit.
    function void region_done(int region, longint cycle);
      in_copy[region] = 0;
      done_cycle[region] = cycle;
      done_head[region] = head;
      if (!cleared_copy(region)) begin
        if (copy_write.exists(region) && copy_write[region] < cycle - 4) need_stream_after[region] = cycle;
        if (copy_mark.exists(region) && copy_mark[region] + 400 < cycle) need_stream_after[region] = cycle;
        if (need_stream_after.exists(region) && need_stream_after[region] == cycle) touch_region(region, cycle);
      end
      copy_write.delete(region);
      copy_mark.delete(region);
    endfunction

    function int copies_open();
      int count;
      count = 0;
      foreach (in_copy[region]) if (in_copy[region]) count++;
      return count;
    endfunction

    function int regions_needed();
      return need_stream_after.size();
    endfunction

    // Every region that had to be streamed was.
    function bit resync_complete();
      foreach (need_stream_after[region]) begin
        error = $sformatf("region %0d was marked at cycle %0d and never streamed after it", region,
                          need_stream_after[region]);
        return 0;
      end
      return 1;
    endfunction

  endclass

endpackage
