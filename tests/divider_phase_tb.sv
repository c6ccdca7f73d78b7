module divider_phase_tb;

  localparam real CORE_HALF_NS = 0.4699;
  localparam real SCAN_HALF_NS = 5.0;
  localparam real HOLD_NS      = 5.0;

  localparam int CORE = 0;
  localparam int DIV2 = 1;
  localparam int DIV4 = 2;

  // PINS
  logic         clk_core = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_div2_n = 1'b0;
  logic         rst_div4_n = 1'b0;
  logic         clk_div_sync = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  logic         mesh_wr_valid = 1'b0;
  wire          mesh_wr_ready;
  logic [255:0] mesh_wr_data = '0;
  logic [31:0]  mesh_wr_be = '0;
  logic [47:0]  mesh_wr_hdr = '0;
  logic         mesh_wr_last = 1'b0;
  wire          mesh_cpl_valid;
  logic         mesh_cpl_ready = 1'b0;
  wire  [11:0]  mesh_cpl_tag;
  wire          mesh_rgn_valid;
  logic         mesh_rgn_ready = 1'b0;
  wire  [16:0]  mesh_rgn_number;
  logic         mesh_rgn_done_valid = 1'b0;
  logic [16:0]  mesh_rgn_done_number = '0;

  wire          pa_flit_valid;
  logic         pa_flit_ready = 1'b0;
  wire  [639:0] pa_flit_data;
  logic         pa_ack_valid = 1'b0;
  logic [15:0]  pa_ack_seq = '0;
  logic         pa_sb_valid = 1'b0;
  wire          pa_sb_ready;
  logic [31:0]  pa_sb_data = '0;
  wire          pb_flit_valid;
  logic         pb_flit_ready = 1'b0;
  wire  [639:0] pb_flit_data;
  logic         pb_ack_valid = 1'b0;
  logic [15:0]  pb_ack_seq = '0;
  logic         pb_sb_valid = 1'b0;
  wire          pb_sb_ready;
  logic [31:0]  pb_sb_data = '0;

  logic         axi_awvalid = 1'b0;
  wire          axi_awready;
  logic [7:0]   axi_awaddr = '0;
  logic [2:0]   axi_awprot = '0;
  logic         axi_wvalid = 1'b0;
  wire          axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  wire          axi_bvalid;
  logic         axi_bready = 1'b0;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  wire          axi_arready;
  logic [7:0]   axi_araddr = '0;
  logic [2:0]   axi_arprot = '0;
  wire          axi_rvalid;
  logic         axi_rready = 1'b0;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;

  // DESIGN
  sunward_mru dut (
    .clk_core             (clk_core),
    .scan_clk             (scan_clk),
    .rst_core_n           (rst_core_n),
    .rst_div2_n           (rst_div2_n),
    .rst_div4_n           (rst_div4_n),
    .clk_div_sync         (clk_div_sync),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .mesh_wr_valid        (mesh_wr_valid),
    .mesh_wr_ready        (mesh_wr_ready),
    .mesh_wr_data         (mesh_wr_data),
    .mesh_wr_be           (mesh_wr_be),
    .mesh_wr_hdr          (mesh_wr_hdr),
    .mesh_wr_last         (mesh_wr_last),
    .mesh_cpl_valid       (mesh_cpl_valid),
    .mesh_cpl_ready       (mesh_cpl_ready),
    .mesh_cpl_tag         (mesh_cpl_tag),
    .mesh_rgn_valid       (mesh_rgn_valid),
    .mesh_rgn_ready       (mesh_rgn_ready),
    .mesh_rgn_number      (mesh_rgn_number),
    .mesh_rgn_done_valid  (mesh_rgn_done_valid),
    .mesh_rgn_done_number (mesh_rgn_done_number),
    .pa_flit_valid        (pa_flit_valid),
    .pa_flit_ready        (pa_flit_ready),
    .pa_flit_data         (pa_flit_data),
    .pa_ack_valid         (pa_ack_valid),
    .pa_ack_seq           (pa_ack_seq),
    .pa_sb_valid          (pa_sb_valid),
    .pa_sb_ready          (pa_sb_ready),
    .pa_sb_data           (pa_sb_data),
    .pb_flit_valid        (pb_flit_valid),
    .pb_flit_ready        (pb_flit_ready),
    .pb_flit_data         (pb_flit_data),
    .pb_ack_valid         (pb_ack_valid),
    .pb_ack_seq           (pb_ack_seq),
    .pb_sb_valid          (pb_sb_valid),
    .pb_sb_ready          (pb_sb_ready),
    .pb_sb_data           (pb_sb_data),
    .axi_awvalid          (axi_awvalid),
    .axi_awready          (axi_awready),
    .axi_awaddr           (axi_awaddr),
    .axi_awprot           (axi_awprot),
    .axi_wvalid           (axi_wvalid),
    .axi_wready           (axi_wready),
    .axi_wdata            (axi_wdata),
    .axi_wstrb            (axi_wstrb),
    .axi_bvalid           (axi_bvalid),
    .axi_bready           (axi_bready),
    .axi_bresp            (axi_bresp),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_araddr           (axi_araddr),
    .axi_arprot           (axi_arprot),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .axi_rdata            (axi_rdata),
    .axi_rresp            (axi_rresp)
  );

  // DOMAIN ROOTS
  // The roots are the outputs of the clock and reset unit, which every
  // register of the block is clocked from.
  wire [2:0] root;

  assign root[CORE] = dut.u_clock_reset.core_clk;
  assign root[DIV2] = dut.u_clock_reset.div2_clk;
  assign root[DIV4] = dut.u_clock_reset.div4_clk;

  // EDGE RECORD
  int      core_edges = 0;
  int      scan_edges = 0;
  realtime core_rise_time = -1.0;
  realtime scan_rise_time = -1.0;
  int      core_register_edge = -1;   // edge count as a clk_core register holds it
  int      sync_edge = -1;            // last edge that samples clk_div_sync high
  bit      checking = 1'b0;
  int      root_rises = 0;
  int      rise_core_edge [3] = '{-1, -1, -1};
  int      rise_scan_edge [3] = '{-1, -1, -1};
  bit      rise_ahead [3] = '{1'b0, 1'b0, 1'b0};
  int      groups = 0;
  int      failures = 0;
  int      failures_reported = 0;
  string   first_failure = "";

  function automatic string root_name(int index);
    case (index)
      CORE:    return "core root";
      DIV2:    return "clk_div2";
      default: return "clk_div4";
    endcase
  endfunction

  function automatic string pad(string text, int width);
    string padded = text;
    while (padded.len() < width) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  // A group is wrong if any fault was found since the line before it.
  function automatic void report(string label, realtime at, string summary);
    $display("%s %s  %s %s", pad(label, 13), pad($sformatf("%0.3f ns", at), 10), pad(summary, 42),
             failures == failures_reported ? "ok" : "wrong");
    failures_reported = failures;
    groups++;
  endfunction

  function automatic string root_values();
    return $sformatf("core root %b, clk_div2 %b, clk_div4 %b", root[CORE], root[DIV2], root[DIV4]);
  endfunction

  function automatic void fail(string reason);
    failures++;
    if (failures == 1) begin
      first_failure = reason;
    end
    $display("  fault: %s", reason);
  endfunction

  // A clk_core register updates in the same time step as the edge, but only
  // after every clock that the edge itself drives has risen. A divided clock
  // that rises when the register already holds the new count comes from a
  // register too, one step late.
  always @(posedge clk_core) begin
    core_register_edge <= core_edges;
  end

  function automatic void root_rose(int index);
    if (!checking) begin
      return;
    end
    root_rises++;
    if (scan_en === 1'b0 && clk_core === 1'b1 && $realtime == core_rise_time) begin
      rise_core_edge[index] = core_edges;
      rise_ahead[index]     = (core_register_edge == core_edges - 1);
    end else if (scan_en === 1'b1 && scan_clk === 1'b1 && $realtime == scan_rise_time) begin
      rise_scan_edge[index] = scan_edges;
    end else begin
      fail($sformatf("%s rose at %0.3f ns on no clock edge (clk_core %b, scan_clk %b, scan_en %b)",
                     root_name(index), $realtime, clk_core, scan_clk, scan_en));
    end
  endfunction

  always @(posedge root[CORE]) root_rose(CORE);
  always @(posedge root[DIV2]) root_rose(DIV2);
  always @(posedge root[DIV4]) root_rose(DIV4);

  // UNKNOWN ROOTS
  always @(root) begin
    if (checking && $isunknown(root)) begin
      fail($sformatf("%s at %0.3f ns", root_values(), $realtime));
    end
  end

  function automatic void check_roots_low(string where);
    if (root !== 3'b000) begin
      fail($sformatf("%s %s at %0.3f ns", root_values(), where, $realtime));
    end
  endfunction

  // FUNCTIONAL EDGE CHECK
  // Counted from edge s, the last that samples clk_div_sync high, clk_div2
  // rises at s+3, s+5 and so on, and clk_div4 at s+5, s+9 and so on. The
  // count goes on through shift, where no root follows clk_core.
  function automatic void check_core_edge();
    int    offset;
    bit    shifting;
    bit    expected [3];
    bit    rose [3];
    string summary;

    offset         = core_edges - sync_edge;
    shifting       = (scan_en === 1'b1);
    expected[CORE] = !shifting;
    expected[DIV2] = !shifting && (offset >= 3) && (offset % 2 == 1);
    expected[DIV4] = !shifting && (offset >= 5) && (offset % 4 == 1);

    for (int index = 0; index < 3; index++) begin
      rose[index] = (rise_core_edge[index] == core_edges);
      if (rose[index] != expected[index]) begin
        fail($sformatf("%s %s at edge s+%0d", root_name(index), rose[index] ? "rose" : "did not rise", offset));
      end else if (rose[index] && !rise_ahead[index]) begin
        fail($sformatf("%s rose at edge s+%0d after the clk_core registers of that edge", root_name(index), offset));
      end
    end

    if (shifting) begin
      report($sformatf("edge s+%0d", offset), core_rise_time,
             rose[CORE] || rose[DIV2] || rose[DIV4] ? "a root rises with clk_core in shift"
                                                    : "in shift, no root rises with clk_core");
    end else if (expected[DIV2] || expected[DIV4] || rose[DIV2] || rose[DIV4]) begin
      if (rose[DIV2] && rose[DIV4]) begin
        summary = "clk_div2 and clk_div4 rise with clk_core";
      end else if (rose[DIV2]) begin
        summary = "clk_div2 rises with clk_core";
      end else if (rose[DIV4]) begin
        summary = "clk_div4 rises with clk_core";
      end else begin
        summary = "no divided clock rises";
      end
      report($sformatf("edge s+%0d", offset), core_rise_time, summary);
    end
  endfunction

  // CLOCK CYCLES
  // Each cycle starts low, and stimulus changes at its end, after the fall.
  task automatic core_cycles(int count);
    repeat (count) begin
      #(CORE_HALF_NS / 2.0);
      if (checking) begin
        check_roots_low("while clk_core is low");
      end
      #(CORE_HALF_NS / 2.0);
      core_edges++;
      core_rise_time = $realtime;
      clk_core = 1'b1;
      #(CORE_HALF_NS);
      if (checking) begin
        check_core_edge();
      end
      clk_core = 1'b0;
    end
  endtask

  task automatic scan_cycles(int count);
    repeat (count) begin
      #(SCAN_HALF_NS);
      scan_edges++;
      scan_rise_time = $realtime;
      scan_clk = 1'b1;
      #(SCAN_HALF_NS);
      if (rise_scan_edge[CORE] == scan_edges && rise_scan_edge[DIV2] == scan_edges
          && rise_scan_edge[DIV4] == scan_edges) begin
        report($sformatf("scan_clk %0d", scan_edges), scan_rise_time, "all three roots rise with scan_clk");
      end else begin
        fail($sformatf("a root missed scan_clk edge %0d", scan_edges));
        report($sformatf("scan_clk %0d", scan_edges), scan_rise_time, "a root missed scan_clk");
      end
      scan_clk = 1'b0;
    end
  endtask

  // The tester holds clk_core and scan_clk low around every scan_en change.
  task automatic change_scan_enable(logic value, string label);
    int rises_before;

    #(HOLD_NS);
    check_roots_low($sformatf("before %s", label));
    rises_before = root_rises;
    scan_en = value;
    #(HOLD_NS);
    check_roots_low($sformatf("after %s", label));
    if (root_rises == rises_before) begin
      report(label, $realtime - HOLD_NS, "no root edge with clk_core held low");
    end else begin
      fail($sformatf("%0d root edges at %s", root_rises - rises_before, label));
      report(label, $realtime - HOLD_NS, "a root rose with clk_core held low");
    end
  endtask

  // SEQUENCE
  initial begin
    core_cycles(4);

    // SYNC PULSE IN RESET
    clk_div_sync = 1'b1;
    core_cycles(1);
    sync_edge = core_edges;
    clk_div_sync = 1'b0;
    $display("sync pulse sampled at edge s = %0d, %0.3f ns", sync_edge, core_rise_time);

    // The counter is cleared at s+1, and the roots are known from its fall.
    core_cycles(1);
    checking = 1'b1;
    core_cycles(8);

    // RELEASE
    rst_core_n = 1'b1;
    rst_div2_n = 1'b1;
    rst_div4_n = 1'b1;
    core_cycles(16);

    // SHIFT
    // clk_core keeps running between scan_clk pulses, so the phase must move
    // on in shift exactly as the neighbours' dividers do.
    change_scan_enable(1'b1, "scan_en rise");
    scan_cycles(3);
    core_cycles(3);
    scan_cycles(2);
    change_scan_enable(1'b0, "scan_en fall");

    // FUNCTIONAL AGAIN
    core_cycles(16);

    if (failures == 0) begin
      $display("%0d edge groups checked", groups);
      $display("DIVIDER PHASE PASS");
    end else begin
      $error("%0d divider faults", failures);
      $display("DIVIDER PHASE FAIL %s", first_failure);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #1us;
    $error("watchdog");
    $display("DIVIDER PHASE FAIL watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
