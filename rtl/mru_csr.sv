// AXI4-Lite register slave, port on clk_div2 and registers on the core clock.
module mru_csr
  import mru_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic        core_clk,
  input  logic        div2_clk,
  input  logic        rst_core,
  input  logic        rst_core_early,   // core reset within two core cycles
  input  logic        rst_div2,
  input  logic        rst_div2_next,    // div2 reset in the next div2 cycle
  input  logic        div2_edge_next,

  // AXI4-LITE
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [7:2]  axi_awaddr,     // word address
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [21:0] axi_wdata,      // no field above bit 21
  input  logic [2:0]  axi_wstrb,      // lane 3 holds no field
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [7:2]  axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // CONFIGURATION
  output logic        resync_en,
  output logic [16:0] window_base,    // the region is taken mod 2^17
  output logic        log_clear,      // one-cycle start of a log clear

  // STATUS
  input  logic [1:0]  path_state_a,
  input  logic [1:0]  path_state_b,
  input  logic        sweep_busy,
  input  logic [3:0]  table_count,
  input  logic [8:0]  head_seq,       // low bits, enough for the depth
  input  logic [8:0]  retire_seq,
  input  logic [15:0] path_ack_a,     // per-path numbers
  input  logic [15:0] path_issue_a,
  input  logic [15:0] path_ack_b,
  input  logic [15:0] path_issue_b,
  input  logic [31:0] streamed_count,

  // ERROR EVENTS
  input  logic        framing_error,
  input  logic        ack_range_error_a,
  input  logic        ack_range_error_b,
  input  logic        sb_code_error_a,
  input  logic        sb_code_error_b,
  input  logic        rgn_done_error
);

  // Word index of the last mapped register
  localparam logic [5:0] LAST_INDEX = REG_STREAMED[7:2];

  logic        port_closed;     // a reset is in force in the coming div2 cycle
  logic        aw_ready;
  logic        w_ready;
  logic        aw_held;
  logic        w_held;
  logic        aw_fire;
  logic        w_fire;
  logic        aw_held_next;
  logic        w_held_next;
  logic        write_done;
  logic [5:0]  write_target;
  logic [5:0]  write_index;
  logic [21:0] write_data;
  logic [2:0]  write_strobe;
  logic        write_go;
  logic        b_valid;
  logic        b_valid_next;
  logic [1:0]  b_resp;

  logic        ar_ready;
  logic        ar_fire;
  logic [5:0]  read_index;
  logic        read_pending;
  logic        r_valid;
  logic        r_valid_next;
  logic [31:0] r_data;
  logic [1:0]  r_resp;
  logic [31:0] read_value;
  logic        read_mapped;

  logic        write_apply;
  logic        ctrl_write;
  logic        window_write;
  logic        log_cmd_write;
  logic        error_write;
  logic [ERROR_WIDTH-1:0] error_flags;
  logic [ERROR_WIDTH-1:0] error_set;
  logic [ERROR_WIDTH-1:0] error_clear;
  logic [21:0] window_base_q;
  logic [8:0]  occupancy;

  // PORT
  // Readies and response valids leave straight from their registers, which
  // take the early reset views. Each is then low from the first div2 cycle
  // of a reset and high again in the first cycle after it. The core reset
  // closes the readies through its two-cycle view, because a core register
  // cannot drive a div2 output within the port budget.
  assign port_closed = rst_div2_next | rst_core_early;

  assign axi_awready = aw_ready;
  assign axi_wready  = w_ready;
  assign axi_bvalid  = b_valid;
  assign axi_bresp   = b_resp;
  assign axi_arready = ar_ready;
  assign axi_rvalid  = r_valid;
  assign axi_rdata   = r_data;
  assign axi_rresp   = r_resp;

  // WRITE CHANNELS
  // Address and data are taken independently, and the write completes at
  // the edge that holds both.
  assign aw_fire = axi_awvalid & axi_awready;
  assign w_fire  = axi_wvalid & axi_wready;

  assign write_done   = (aw_held | aw_fire) & (w_held | w_fire);
  assign write_target = aw_held ? write_index : axi_awaddr;
  assign aw_held_next = (aw_held | aw_fire) & ~write_done;
  assign w_held_next  = (w_held | w_fire) & ~write_done;
  assign b_valid_next = write_done | (b_valid & ~axi_bready);

  // A write taken on the edge that starts a div2 reset still takes effect,
  // but its response is lost with b_valid.
  always_ff @(posedge div2_clk) begin
    if (rst_div2) begin
      aw_held  <= 1'b0;
      w_held   <= 1'b0;
      write_go <= 1'b0;
      b_resp   <= RESP_OKAY;
    end else begin
      aw_held  <= aw_held_next;
      w_held   <= w_held_next;
      write_go <= write_done;
      if (write_done) begin
        b_resp <= (write_target <= LAST_INDEX) ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  always_ff @(posedge div2_clk) begin
    if (rst_div2_next) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= b_valid_next;
    end
  end

  always_ff @(posedge div2_clk) begin
    aw_ready <= ~port_closed & ~aw_held_next & ~b_valid_next;
    w_ready  <= ~port_closed & ~w_held_next & ~b_valid_next;
  end

  always_ff @(posedge div2_clk) begin
    if (aw_fire) begin
      write_index <= axi_awaddr;
    end
    if (w_fire) begin
      write_data   <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
  end

  // READ CHANNELS
  // The address is registered first, and the data register then samples
  // the core registers directly, a path of one core period.
  assign ar_fire      = axi_arvalid & axi_arready;
  assign r_valid_next = read_pending | (r_valid & ~axi_rready);

  always_ff @(posedge div2_clk) begin
    if (rst_div2) begin
      read_pending <= 1'b0;
      r_data       <= '0;
      r_resp       <= RESP_OKAY;
    end else begin
      read_pending <= ar_fire;
      if (read_pending) begin
        r_data <= read_value;
        r_resp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  always_ff @(posedge div2_clk) begin
    if (rst_div2_next) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= r_valid_next;
    end
  end

  always_ff @(posedge div2_clk) begin
    ar_ready <= ~port_closed & ~ar_fire & ~r_valid_next;
  end

  always_ff @(posedge div2_clk) begin
    if (ar_fire) begin
      read_index <= axi_araddr;
    end
  end

  // READ MUX
  assign occupancy = head_seq - retire_seq;

  always_comb begin
    read_value  = '0;
    read_mapped = 1'b1;
    case (read_index)
      REG_ID[7:2]:          read_value = ID_VALUE;
      REG_CTRL[7:2]:        read_value = {31'd0, resync_en};
      REG_WINDOW_BASE[7:2]: read_value = {10'd0, window_base_q};
      REG_LOG_CMD[7:2]:     read_value = {31'd0, sweep_busy};
      REG_STATUS[7:2]:      read_value = {20'd0, table_count, 3'd0, sweep_busy, path_state_b, path_state_a};
      REG_OCCUPANCY[7:2]:   read_value = {23'd0, occupancy};
      REG_PATH_A[7:2]:      read_value = {path_issue_a, path_ack_a};
      REG_PATH_B[7:2]:      read_value = {path_issue_b, path_ack_b};
      REG_ERROR[7:2]:       read_value = {{(32 - ERROR_WIDTH){1'b0}}, error_flags};
      REG_STREAMED[7:2]:    read_value = streamed_count;
      default:              read_mapped = 1'b0;
    endcase
  end

  // CORE REGISTERS
  // A write is applied in the core cycle that starts on the accepting div2
  // edge, the one in which div2_edge_next is low, so it is taken once.
  assign write_apply   = write_go & ~div2_edge_next;
  assign ctrl_write    = write_apply & (write_index == REG_CTRL[7:2]);
  assign window_write  = write_apply & (write_index == REG_WINDOW_BASE[7:2]);
  assign log_cmd_write = write_apply & (write_index == REG_LOG_CMD[7:2]);
  assign error_write   = write_apply & (write_index == REG_ERROR[7:2]);

  assign error_set[ERROR_FRAMING]     = framing_error;
  assign error_set[ERROR_ACK_RANGE_A] = ack_range_error_a;
  assign error_set[ERROR_ACK_RANGE_B] = ack_range_error_b;
  assign error_set[ERROR_SB_CODE_A]   = sb_code_error_a;
  assign error_set[ERROR_SB_CODE_B]   = sb_code_error_b;
  assign error_set[ERROR_RGN_DONE]    = rgn_done_error;

  assign error_clear = (error_write & write_strobe[0]) ? write_data[ERROR_WIDTH-1:0] : '0;

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      resync_en     <= 1'b0;
      window_base_q <= '0;
      log_clear     <= 1'b0;
      error_flags   <= '0;
    end else begin
      if (ctrl_write & write_strobe[0]) begin
        resync_en <= write_data[0];
      end
      if (window_write & write_strobe[0]) begin
        window_base_q[7:0] <= write_data[7:0];
      end
      if (window_write & write_strobe[1]) begin
        window_base_q[15:8] <= write_data[15:8];
      end
      if (window_write & write_strobe[2]) begin
        window_base_q[21:16] <= write_data[21:16];
      end
      log_clear   <= log_cmd_write & write_strobe[0] & write_data[0];
      // A new event wins over a clear of the same bit in one cycle.
      error_flags <= (error_flags & ~error_clear) | error_set;
    end
  end

  assign window_base = window_base_q[16:0];

endmodule
