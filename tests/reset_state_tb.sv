module reset_state_tb;

  localparam real CORE_HALF_NS    = 0.4699;
  localparam int  SYNC_DELAY      = 4;     // core cycles before the sync pulse
  localparam int  RESET_CYCLES    = 32;    // eight div4 cycles after the pulse
  localparam int  RELEASE_LATENCY = 20;    // five div4 cycles, the slowest release
  localparam int  WATCH_CYCLES    = 300;   // past the 256-cycle log sweep

  // PINS
  // Nothing in the design has a start value. Inputs that qualify a transfer
  // are held idle, and every data input stays unknown, because the port may
  // take any value while its valid is low. The readies of the block's own
  // outputs are held low, so no handshake can hide an unknown valid.
  logic         clk_core = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_div2_n = 1'b0;
  logic         rst_div4_n = 1'b0;
  logic         clk_div_sync = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  logic         mesh_wr_valid = 1'b0;
  wire          mesh_wr_ready;
  logic [255:0] mesh_wr_data;
  logic [31:0]  mesh_wr_be;
  logic [47:0]  mesh_wr_hdr;
  logic         mesh_wr_last;
  wire          mesh_cpl_valid;
  logic         mesh_cpl_ready = 1'b0;
  wire  [11:0]  mesh_cpl_tag;
  wire          mesh_rgn_valid;
  logic         mesh_rgn_ready = 1'b0;
  wire  [16:0]  mesh_rgn_number;
  logic         mesh_rgn_done_valid = 1'b0;
  logic [16:0]  mesh_rgn_done_number;

  wire          pa_flit_valid;
  logic         pa_flit_ready = 1'b0;
  wire  [639:0] pa_flit_data;
  logic         pa_ack_valid = 1'b0;
  logic [15:0]  pa_ack_seq;
  logic         pa_sb_valid = 1'b0;
  wire          pa_sb_ready;
  logic [31:0]  pa_sb_data;
  wire          pb_flit_valid;
  logic         pb_flit_ready = 1'b0;
  wire  [639:0] pb_flit_data;
  logic         pb_ack_valid = 1'b0;
  logic [15:0]  pb_ack_seq;
  logic         pb_sb_valid = 1'b0;
  wire          pb_sb_ready;
  logic [31:0]  pb_sb_data;

  logic         axi_awvalid = 1'b0;
  wire          axi_awready;
  logic [7:0]   axi_awaddr;
  logic [2:0]   axi_awprot;
  logic         axi_wvalid = 1'b0;
  wire          axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  wire          axi_bvalid;
  logic         axi_bready = 1'b0;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  wire          axi_arready;
  logic [7:0]   axi_araddr;
  logic [2:0]   axi_arprot;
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

  // CONTROL OUTPUTS
  // Data outputs (mesh_cpl_tag, mesh_rgn_number, the flit data, axi_bresp,
  // axi_rdata, axi_rresp) may stay unknown while their valid is low, so only
  // the valids, the readies and scan_out are checked.
  wire [27:0] controls = {mesh_wr_ready, mesh_cpl_valid, mesh_rgn_valid, pa_flit_valid, pb_flit_valid,
                          pa_sb_ready, pb_sb_ready, axi_awready, axi_wready, axi_bvalid, axi_arready,
                          axi_rvalid, scan_out};

  function automatic int unknown_bits();
    int count = 0;

    for (int index = 0; index < $bits(controls); index++) begin
      if ($isunknown(controls[index])) begin
        count++;
      end
    end
    return count;
  endfunction

  // RESULT
  string unknown_now [$];
  bit    listed [string];
  string failed_names = "";

  function automatic void check_output(string name, bit unknown);
    if (unknown) begin
      unknown_now.push_back(name);
      if (!listed.exists(name)) begin
        listed[name] = 1'b1;
        failed_names = {failed_names, " ", name};
      end
    end
  endfunction

  // A stitched netlist drives each scan output from the last flop of its
  // chain, which has no reset.
  bit stitched = $test$plusargs("stitched");

  function automatic int sample_controls();
    unknown_now.delete();
    check_output("mesh_wr_ready", $isunknown(mesh_wr_ready));
    check_output("mesh_cpl_valid", $isunknown(mesh_cpl_valid));
    check_output("mesh_rgn_valid", $isunknown(mesh_rgn_valid));
    check_output("pa_flit_valid", $isunknown(pa_flit_valid));
    check_output("pb_flit_valid", $isunknown(pb_flit_valid));
    check_output("pa_sb_ready", $isunknown(pa_sb_ready));
    check_output("pb_sb_ready", $isunknown(pb_sb_ready));
    check_output("axi_awready", $isunknown(axi_awready));
    check_output("axi_wready", $isunknown(axi_wready));
    check_output("axi_bvalid", $isunknown(axi_bvalid));
    check_output("axi_arready", $isunknown(axi_arready));
    check_output("axi_rvalid", $isunknown(axi_rvalid));
    if (!stitched) begin
      check_output("scan_out", $isunknown(scan_out));
    end
    return unknown_now.size();
  endfunction

  function automatic void report(string label);
    string names = "";

    if (sample_controls() == 0) begin
      $display("%s at %0.3f ns: every control output known", label, $realtime);
    end else begin
      foreach (unknown_now[index]) begin
        names = {names, " ", unknown_now[index]};
      end
      $display("%s at %0.3f ns: unknown%s", label, $realtime, names);
    end
  endfunction

  // CLOCK
  initial begin
    forever begin
      #(CORE_HALF_NS);
      clk_core = ~clk_core;
    end
  end

  task automatic core_cycles(int count);
    repeat (count) begin
      @(negedge clk_core);
    end
  endtask

  // SEQUENCE
  initial begin
    int unknown_samples;

    // A check that starts known proves nothing, so the start must be unknown.
    #(CORE_HALF_NS / 2.0);
    $display("start at %0.3f ns: %0d of %0d control bits unknown", $realtime, unknown_bits(), $bits(controls));
    if (unknown_bits() == 0) begin
      failed_names = " start_known";
    end

    // RESET AND SYNC PULSE
    core_cycles(SYNC_DELAY);
    clk_div_sync = 1'b1;
    core_cycles(1);
    clk_div_sync = 1'b0;
    core_cycles(RESET_CYCLES);
    report("in reset");

    // RELEASE
    rst_core_n = 1'b1;
    rst_div2_n = 1'b1;
    rst_div4_n = 1'b1;
    $display("release at %0.3f ns", $realtime);
    core_cycles(RELEASE_LATENCY);
    report($sformatf("release + %0d core cycles", RELEASE_LATENCY));

    // WATCH
    // Sampled at each clk_core fall, which is clear of every domain's edges.
    unknown_samples = 0;
    repeat (WATCH_CYCLES) begin
      core_cycles(1);
      if (sample_controls() != 0) begin
        unknown_samples++;
      end
    end
    $display("release + %0d to %0d core cycles: %0d of %0d samples with an unknown control output",
             RELEASE_LATENCY + 1, RELEASE_LATENCY + WATCH_CYCLES, unknown_samples, WATCH_CYCLES);

    if (failed_names == "") begin
      $display("RESET STATE PASS");
    end else begin
      $error("control outputs unknown after reset");
      $display("RESET STATE FAIL%s", failed_names);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #2us;
    $error("watchdog");
    $display("RESET STATE FAIL watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
