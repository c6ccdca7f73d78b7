// Dirty-region log with its mark walkers, sweep and clear.
module mru_dirty_log (
  // CLOCK AND RESET
  input  logic                            core_clk,
  input  logic                            rst_core,

  // CONTROL
  input  logic                            log_clear,
  output logic                            sweep_busy,

  // PATH STATE
  input  logic                            live_a,
  input  logic                            live_b,
  input  logic [15:0]                     ack_seq_a,
  input  logic [15:0]                     ack_seq_b,
  input  logic [15:0]                     head_seq,
  input  logic [mru_pkg::INDEX_WIDTH-1:0] head_index,

  // TRACKER
  output logic                            mark_read_a,
  output logic [mru_pkg::INDEX_WIDTH-1:0] mark_index_a,
  input  logic [16:0]                     mark_region_a,
  output logic                            mark_read_b,
  output logic [mru_pkg::INDEX_WIDTH-1:0] mark_index_b,
  input  logic [16:0]                     mark_region_b,

  // MARK POINTERS
  output logic [15:0]                     mark_seq_a,
  output logic [15:0]                     mark_seq_b,
  output logic                            mark_caught_up_a,
  output logic                            mark_caught_up_b,

  // MARK REPORT
  output logic                            mark_report_valid,
  output logic [16:0]                     mark_report_region,

  // CLEAR
  input  logic                            clear_valid,
  output logic                            clear_ready,
  input  logic [16:0]                     clear_region,

  // SCAN
  input  logic                            scan_valid,
  output logic                            scan_ready,
  input  logic [10:0]                     scan_word,
  output logic [63:0]                     scan_data
);

  localparam int IW    = mru_pkg::INDEX_WIDTH;
  localparam int DEPTH = mru_pkg::TRACKER_DEPTH;

  localparam logic [IW-1:0] LAST_INDEX   = IW'(DEPTH - 1);
  localparam logic [IW-1:0] DEPTH_WRAP   = IW'(DEPTH);   // adds DEPTH modulo 2^IW

  // MARK WALKERS
  logic [1:0]           walk_live;
  logic [1:0][15:0]     walk_ack;
  logic [1:0][16:0]     walk_region;     // tracker read register of each walker
  logic [1:0][15:0]     mark_seq_q;      // MARK, next line whose mark is not yet taken
  logic [1:0][15:0]     read_seq_q;      // next line to read from the tracker
  logic [1:0][IW-1:0]   read_index_q;
  logic [1:0]           pending_q;       // walk_region holds a mark not yet taken
  logic [1:0]           caught_up_q;
  logic [IW:0]          head_offset;     // HEAD's index less HEAD, modulo 2^(IW+1)
  logic [1:0][IW:0]     start_offset;
  logic [1:0][IW-1:0]   start_wrapped;
  logic [1:0][IW-1:0]   start_index;
  logic [1:0]           issue;

  // ARBITER
  logic [1:0]           mark_hit;
  logic [1:0]           mark_same;
  logic [1:0]           mark_go;
  logic [1:0]           take;
  logic                 turn_q;          // walker B goes first
  logic                 clear_same;
  logic                 clear_go;
  logic                 clear_take;

  // OPERATION
  logic                 op_valid;
  logic [16:0]          op_region;
  logic                 op_hit;
  logic                 op_same;
  logic                 op_rmw;

  // READ STAGE
  logic                 read_valid_q;
  logic [2:0]           read_bank_q;
  logic [7:0]           read_addr_q;
  logic [5:0]           read_bit_q;
  logic                 read_set_q;
  logic                 read_forward_q;  // takes the word of the operation ahead, not the bank

  // WRITE STAGE
  logic                 write_valid_q;
  logic [2:0]           write_bank_q;
  logic [7:0]           write_addr_q;
  logic [5:0]           write_bit_q;
  logic                 write_set_q;
  logic                 write_forward_q;
  logic [63:0]          write_mask;
  logic [1:0][63:0]     row_source;
  logic [1:0][63:0]     row_word;
  logic [1:0][63:0]     forward_q;       // word written last in each row

  // FILTER
  logic [7:0]           filter_valid_q;
  logic [7:0][13:0]     filter_q;        // word address and bit of the last region marked

  // SWEEP
  logic                 sweep_busy_q;
  logic                 sweep_ones_q;
  logic [7:0]           sweep_addr_q;
  logic                 sweep_write;

  // SCAN
  logic [2:0]           scan_bank;
  logic                 scan_take;
  logic [2:0]           scan_bank_q;

  // BANKS
  logic [7:0]           bank_ce;
  logic [7:0]           bank_we;
  logic [7:0][7:0]      bank_addr;
  logic [7:0][63:0]     bank_wdata;
  logic [7:0][63:0]     bank_rdata;

  assign walk_live   = {live_b, live_a};
  assign walk_ack    = {ack_seq_b, ack_seq_a};
  assign walk_region = {mark_region_b, mark_region_a};

  // WALKER START POINT
  // While the merge sees the path live, MARK follows its ACK copy, and the ring index of that
  // line is worked out from HEAD's own index. ACK never trails HEAD by more than DEPTH lines,
  // so one correction by DEPTH brings the index into the ring.
  assign head_offset = {1'b0, head_index} - head_seq[IW:0];

  for (genvar path = 0; path < 2; path++) begin : g_start
    assign start_offset[path]  = head_offset + walk_ack[path][IW:0];
    assign start_wrapped[path] = start_offset[path][IW-1:0] + DEPTH_WRAP;
    assign start_index[path]   = start_offset[path][IW] ? start_wrapped[path]
                                                        : start_offset[path][IW-1:0];
  end

  // WALKERS
  for (genvar path = 0; path < 2; path++) begin : g_walker
    assign issue[path] = !walk_live[path]
                      && (read_seq_q[path] != head_seq)
                      && (!pending_q[path] || take[path]);

    always_ff @(posedge core_clk) begin
      if (rst_core) begin
        mark_seq_q[path]   <= 16'd0;
        read_seq_q[path]   <= 16'd0;
        read_index_q[path] <= '0;
        pending_q[path]    <= 1'b0;
      end else if (walk_live[path]) begin
        mark_seq_q[path]   <= walk_ack[path];
        read_seq_q[path]   <= walk_ack[path];
        read_index_q[path] <= start_index[path];
        pending_q[path]    <= 1'b0;
      end else begin
        if (issue[path]) begin
          read_seq_q[path] <= read_seq_q[path] + 16'd1;
          if (read_index_q[path] == LAST_INDEX) begin
            read_index_q[path] <= '0;
          end else begin
            read_index_q[path] <= read_index_q[path] + 1'b1;
          end
        end
        if (take[path]) begin
          mark_seq_q[path] <= mark_seq_q[path] + 16'd1;
        end
        pending_q[path] <= issue[path] || (pending_q[path] && !take[path]);
      end
    end

    always_ff @(posedge core_clk) begin
      if (rst_core) begin
        caught_up_q[path] <= 1'b1;
      end else begin
        caught_up_q[path] <= (mark_seq_q[path] == head_seq);
      end
    end
  end

  assign mark_read_a      = issue[0];
  assign mark_read_b      = issue[1];
  assign mark_index_a     = read_index_q[0];
  assign mark_index_b     = read_index_q[1];
  assign mark_seq_a       = mark_seq_q[0];
  assign mark_seq_b       = mark_seq_q[1];
  assign mark_caught_up_a = caught_up_q[0];
  assign mark_caught_up_b = caught_up_q[1];

  // REQUEST CHECKS
  // A granted operation reads its bank in the next cycle, while the operation now in the read
  // stage writes. A request therefore goes ahead when its bank differs from that operation's,
  // when it modifies the same word (the write is forwarded), or, for a mark, when the bank's
  // filter holds its region.
  for (genvar path = 0; path < 2; path++) begin : g_check
    assign mark_hit[path]  = filter_valid_q[walk_region[path][8:6]]
                          && (filter_q[walk_region[path][8:6]]
                              == {walk_region[path][16:9], walk_region[path][5:0]});
    assign mark_same[path] = read_valid_q
                          && (read_bank_q == walk_region[path][8:6])
                          && (read_addr_q == walk_region[path][16:9]);
    assign mark_go[path]   = pending_q[path]
                          && !sweep_busy_q
                          && (mark_hit[path]
                              || mark_same[path]
                              || !read_valid_q
                              || (read_bank_q != walk_region[path][8:6]));
  end

  // A clear waits while the mark report names its region, because the resync walker decided
  // on the clear before it saw that mark.
  assign clear_same = read_valid_q
                   && (read_bank_q == clear_region[8:6])
                   && (read_addr_q == clear_region[16:9]);
  assign clear_go   = !sweep_busy_q
                   && !(mark_report_valid && (mark_report_region == clear_region))
                   && (clear_same || !read_valid_q || (read_bank_q != clear_region[8:6]));

  // ARBITRATION
  // A clear request holds off both walkers, so a mark of its region either reached the resync
  // walker's flag before the request or lands after the clear.
  assign clear_ready = clear_go;
  assign clear_take  = clear_valid && clear_go;
  assign take[0]     = !clear_valid && mark_go[0] && (!turn_q || !mark_go[1]);
  assign take[1]     = !clear_valid && mark_go[1] && (turn_q || !mark_go[0]);

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      turn_q <= 1'b0;
    end else if (take[0]) begin
      turn_q <= 1'b1;
    end else if (take[1]) begin
      turn_q <= 1'b0;
    end
  end

  // SELECTED OPERATION
  assign op_valid  = clear_take || take[0] || take[1];
  assign op_region = clear_take ? clear_region : (take[0] ? walk_region[0] : walk_region[1]);
  assign op_hit    = (take[0] && mark_hit[0]) || (take[1] && mark_hit[1]);
  assign op_same   = (clear_take && clear_same)
                  || (take[0] && mark_same[0])
                  || (take[1] && mark_same[1]);
  assign op_rmw    = op_valid && !op_hit;

  // MARK REPORT
  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      mark_report_valid <= 1'b0;
    end else begin
      mark_report_valid <= take[0] || take[1];
    end
  end

  always_ff @(posedge core_clk) begin
    if (take[0] || take[1]) begin
      mark_report_region <= op_region;
    end
  end

  // READ STAGE
  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= op_rmw;
    end
  end

  always_ff @(posedge core_clk) begin
    if (op_rmw) begin
      read_bank_q    <= op_region[8:6];
      read_addr_q    <= op_region[16:9];
      read_bit_q     <= op_region[5:0];
      read_set_q     <= !clear_take;
      read_forward_q <= op_same;
    end
  end

  // WRITE STAGE
  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_valid_q) begin
      write_bank_q    <= read_bank_q;
      write_addr_q    <= read_addr_q;
      write_bit_q     <= read_bit_q;
      write_set_q     <= read_set_q;
      write_forward_q <= read_forward_q;
    end
  end

  assign write_mask = 64'd1 << write_bit_q;

  // Each row of four banks has its own modify logic and forward register, so no word crosses
  // the keep-out between the rows.
  for (genvar row = 0; row < 2; row++) begin : g_row
    assign row_source[row] = write_forward_q ? forward_q[row]
                                             : bank_rdata[{row[0], write_bank_q[1:0]}];
    assign row_word[row]   = write_set_q ? (row_source[row] | write_mask)
                                         : (row_source[row] & ~write_mask);

    always_ff @(posedge core_clk) begin
      if (write_valid_q && (write_bank_q[2] == row[0])) begin
        forward_q[row] <= row_word[row];
      end
    end
  end

  // FILTER
  // Every clear to a bank empties its filter, and a sweep empties all of them, or a mark of a
  // region cleared since its last mark would be skipped.
  for (genvar bank = 0; bank < 8; bank++) begin : g_filter
    always_ff @(posedge core_clk) begin
      if (rst_core) begin
        filter_valid_q[bank] <= 1'b0;
      end else if (log_clear) begin
        filter_valid_q[bank] <= 1'b0;
      end else if (op_rmw && (op_region[8:6] == 3'(bank))) begin
        filter_valid_q[bank] <= !clear_take;
      end
    end

    always_ff @(posedge core_clk) begin
      if (op_rmw && !clear_take && (op_region[8:6] == 3'(bank))) begin
        filter_q[bank] <= {op_region[16:9], op_region[5:0]};
      end
    end
  end

  // SWEEP
  // The sweep starts once the read and write stages are empty, then writes all eight banks at
  // one address per cycle.
  assign sweep_write = sweep_busy_q && !read_valid_q && !write_valid_q;

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      sweep_busy_q <= 1'b1;
      sweep_ones_q <= 1'b1;
      sweep_addr_q <= 8'd0;
    end else if (log_clear) begin
      sweep_busy_q <= 1'b1;
      sweep_ones_q <= 1'b0;
      sweep_addr_q <= 8'd0;
    end else if (sweep_write) begin
      sweep_addr_q <= sweep_addr_q + 8'd1;
      if (sweep_addr_q == 8'hFF) begin
        sweep_busy_q <= 1'b0;
      end
    end
  end

  assign sweep_busy = sweep_busy_q;

  // SCAN READ
  assign scan_bank  = scan_word[2:0];
  assign scan_ready = !sweep_busy_q
                   && !(write_valid_q && (write_bank_q == scan_bank))
                   && !(read_valid_q && !read_forward_q && (read_bank_q == scan_bank));
  assign scan_take  = scan_valid && scan_ready;

  always_ff @(posedge core_clk) begin
    if (scan_take) begin
      scan_bank_q <= scan_bank;
    end
  end

  assign scan_data = bank_rdata[scan_bank_q];

  // BANKS
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic bank_write;
    logic bank_read;
    logic bank_scan;

    assign bank_write = write_valid_q && (write_bank_q == 3'(bank));
    assign bank_read  = read_valid_q && !read_forward_q && (read_bank_q == 3'(bank));
    assign bank_scan  = scan_take && (scan_bank == 3'(bank));

    assign bank_ce[bank]    = sweep_write || bank_write || bank_read || bank_scan;
    assign bank_we[bank]    = sweep_write || bank_write;
    assign bank_wdata[bank] = sweep_write ? {64{sweep_ones_q}} : row_word[bank / 4];

    always_comb begin
      if (sweep_write) begin
        bank_addr[bank] = sweep_addr_q;
      end else if (bank_write) begin
        bank_addr[bank] = write_addr_q;
      end else if (bank_read) begin
        bank_addr[bank] = read_addr_q;
      end else begin
        bank_addr[bank] = scan_word[10:3];
      end
    end

    mru_sram_256x64 u_bank (
      .clk   (core_clk),
      .ce    (bank_ce[bank]),
      .we    (bank_we[bank]),
      .addr  (bank_addr[bank]),
      .wdata (bank_wdata[bank]),
      .rdata (bank_rdata[bank])
    );
  end

endmodule
