module sunward_mru_tb;

  import mru_ref_model::*;
  import mru_remote_model::*;

  localparam int DEPTH = mru_pkg::TRACKER_DEPTH;

  localparam int CORE = 0;
  localparam int DIV2 = 1;
  localparam int DIV4 = 2;

  // CLOCKS
  real  period_ns = 0.9398;
  logic clk_core  = 1'b0;
  logic scan_clk  = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // PINS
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

  logic         flit_ready [2] = '{1'b0, 1'b0};
  logic         ack_valid [2] = '{1'b0, 1'b0};
  logic [15:0]  ack_seq [2] = '{16'h0, 16'h0};
  logic         sb_valid [2] = '{1'b0, 1'b0};
  logic [31:0]  sb_data [2] = '{32'h0, 32'h0};
  wire          flit_valid [2];
  wire  [639:0] flit_data [2];
  wire          sb_ready [2];
  wire          pa_flit_valid, pb_flit_valid, pa_sb_ready, pb_sb_ready;
  wire  [639:0] pa_flit_data, pb_flit_data;

  assign flit_valid[0] = pa_flit_valid;
  assign flit_valid[1] = pb_flit_valid;
  assign flit_data[0]  = pa_flit_data;
  assign flit_data[1]  = pb_flit_data;
  assign sb_ready[0]   = pa_sb_ready;
  assign sb_ready[1]   = pb_sb_ready;

  logic         axi_awvalid = 1'b0;
  wire          axi_awready;
  logic [7:0]   axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  wire          axi_wready;
  logic [31:0]  axi_wdata = '0;
  wire          axi_bvalid;
  logic         axi_bready = 1'b0;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  wire          axi_arready;
  logic [7:0]   axi_araddr = '0;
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
    .pa_flit_ready        (flit_ready[0]),
    .pa_flit_data         (pa_flit_data),
    .pa_ack_valid         (ack_valid[0]),
    .pa_ack_seq           (ack_seq[0]),
    .pa_sb_valid          (sb_valid[0]),
    .pa_sb_ready          (pa_sb_ready),
    .pa_sb_data           (sb_data[0]),
    .pb_flit_valid        (pb_flit_valid),
    .pb_flit_ready        (flit_ready[1]),
    .pb_flit_data         (pb_flit_data),
    .pb_ack_valid         (ack_valid[1]),
    .pb_ack_seq           (ack_seq[1]),
    .pb_sb_valid          (sb_valid[1]),
    .pb_sb_ready          (pb_sb_ready),
    .pb_sb_data           (sb_data[1]),
    .axi_awvalid          (axi_awvalid),
    .axi_awready          (axi_awready),
    .axi_awaddr           (axi_awaddr),
    .axi_awprot           (3'b000),
    .axi_wvalid           (axi_wvalid),
    .axi_wready           (axi_wready),
    .axi_wdata            (axi_wdata),
    .axi_wstrb            (4'hF),
    .axi_bvalid           (axi_bvalid),
    .axi_bready           (axi_bready),
    .axi_bresp            (axi_bresp),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_araddr           (axi_araddr),
    .axi_arprot           (3'b000),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .axi_rdata            (axi_rdata),
    .axi_rresp            (axi_rresp)
  );

  // DRIVES
  // Agents set these while sampling; they reach the pins on the next falling edge.
  logic         next_clk_div_sync = 1'b0;
  logic         next_mesh_wr_valid = 1'b0;
  logic [255:0] next_mesh_wr_data = '0;
  logic [31:0]  next_mesh_wr_be = '0;
  logic [47:0]  next_mesh_wr_hdr = '0;
  logic         next_mesh_wr_last = 1'b0;
  logic         next_mesh_cpl_ready = 1'b0;
  logic         next_mesh_rgn_ready = 1'b0;
  logic         next_mesh_rgn_done_valid = 1'b0;
  logic [16:0]  next_mesh_rgn_done_number = '0;
  logic         next_flit_ready [2] = '{1'b0, 1'b0};
  logic         next_ack_valid [2] = '{1'b0, 1'b0};
  logic [15:0]  next_ack_seq [2] = '{16'h0, 16'h0};
  logic         next_sb_valid [2] = '{1'b0, 1'b0};
  logic [31:0]  next_sb_data [2] = '{32'h0, 32'h0};
  logic         next_axi_awvalid = 1'b0;
  logic [7:0]   next_axi_awaddr = '0;
  logic         next_axi_wvalid = 1'b0;
  logic [31:0]  next_axi_wdata = '0;
  logic         next_axi_bready = 1'b0;
  logic         next_axi_arvalid = 1'b0;
  logic [7:0]   next_axi_araddr = '0;
  logic         next_axi_rready = 1'b0;

  function automatic void apply_drives();
    clk_div_sync = next_clk_div_sync;
    mesh_wr_valid = next_mesh_wr_valid;
    mesh_wr_data = next_mesh_wr_data;
    mesh_wr_be = next_mesh_wr_be;
    mesh_wr_hdr = next_mesh_wr_hdr;
    mesh_wr_last = next_mesh_wr_last;
    mesh_cpl_ready = next_mesh_cpl_ready;
    mesh_rgn_ready = next_mesh_rgn_ready;
    mesh_rgn_done_valid = next_mesh_rgn_done_valid;
    mesh_rgn_done_number = next_mesh_rgn_done_number;
    for (int p = 0; p < 2; p++) begin
      flit_ready[p] = next_flit_ready[p];
      ack_valid[p] = next_ack_valid[p];
      ack_seq[p] = next_ack_seq[p];
      sb_valid[p] = next_sb_valid[p];
      sb_data[p] = next_sb_data[p];
    end
    axi_awvalid = next_axi_awvalid;
    axi_awaddr = next_axi_awaddr;
    axi_wvalid = next_axi_wvalid;
    axi_wdata = next_axi_wdata;
    axi_bready = next_axi_bready;
    axi_arvalid = next_axi_arvalid;
    axi_araddr = next_axi_araddr;
    axi_rready = next_axi_rready;
  endfunction

  // BENCH STATE
  string   test = "workload";
  mru_model model;
  remote   remotes [2];
  longint  cycle = 1;                  // next clk_core rising edge
  longint  sync_cycle = -1;            // rising edge that samples clk_div_sync
  longint  sync_plan = -1;
  bit      failed = 1'b0;
  bit      checks_on = 1'b0;
  event    tick;
  bit      trace_pins = 1'b0;
  int      release_slack = 0;
  int      seed = 1;

  logic    reset_drive [3] = '{1'b0, 1'b0, 1'b0};
  longint  reset_fall [3] = '{0, 0, 0};
  longint  reset_rise [3] = '{-1, -1, -1};

  function automatic void fail(string reason);
    if (failed) return;
    failed = 1'b1;
    $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
    $error("%s", reason);
    $finish;
  endfunction

  // CLOCK PHASE
  // The divided clocks follow the sync pulse: the edge after it clears the phase counter, div2 then
  // rises on every second edge from the third, div4 on every fourth from the fifth.
  function automatic bit div2_at(longint k);
    if (sync_cycle < 0) return 1'b0;
    return (k - sync_cycle >= 3) && ((k - sync_cycle) % 2 == 1);
  endfunction

  function automatic bit div4_at(longint k);
    if (sync_cycle < 0) return 1'b0;
    return (k - sync_cycle >= 5) && ((k - sync_cycle) % 4 == 1);
  endfunction

  // Core edge of the n-th edge of a domain at or after from.
  function automatic longint nth_edge(int domain, longint from, int n);
    longint first;
    if (domain == CORE) return from + n - 1;
    if (domain == DIV2) begin
      first = (from > sync_cycle + 3) ? from : sync_cycle + 3;
      if ((first - sync_cycle) % 2 == 0) first++;
      return first + 2 * (n - 1);
    end
    first = (from > sync_cycle + 5) ? from : sync_cycle + 5;
    while ((first - sync_cycle) % 4 != 1) first++;
    return first + 4 * (n - 1);
  endfunction

  // RESET WINDOWS
  // A domain reset acts 2 to 3 domain edges after its pin falls and ends 4 to 5 after it rises, so ports
  // must be shut from the fifth edge after the fall to the fourth after the rise. +release_slack=N ends
  // the window N edges earlier, for cell models that shorten the synchronizers.
  function automatic bit reset_shuts(int port_domain, int reset_domain, longint k);
    longint start;
    longint stop;
    start = nth_edge(reset_domain, reset_fall[reset_domain], RESET_ASSERT_MAX + 2);
    if (reset_domain == CORE) start = nth_edge(DIV4, reset_fall[CORE] + RESET_ASSERT_MAX - 1, 1) + 2;
    if (port_domain != reset_domain) start = nth_edge(port_domain, start, 2);
    if (k < start) return 1'b0;
    if (reset_rise[reset_domain] < reset_fall[reset_domain]) return 1'b1;
    stop = nth_edge(reset_domain, reset_rise[reset_domain], RESET_RELEASE_MIN - release_slack);
    return k <= stop;
  endfunction

  function automatic bit port_shut(int port_domain, longint k);
    if (!checks_on) return 1'b0;
    if (reset_shuts(port_domain, CORE, k)) return 1'b1;
    if (port_domain == DIV2 && reset_shuts(DIV2, DIV2, k)) return 1'b1;
    if (port_domain == DIV4 && reset_shuts(DIV4, DIV4, k)) return 1'b1;
    return 1'b0;
  endfunction

  // The core reset acts only on a div4 edge, the first one a core edge or more after the synchronizer
  // has seen the pin fall, so that the sideband port closes on the same edge.
  function automatic longint core_reset_edge(longint fall);
    return nth_edge(DIV4, fall + 1, 1);
  endfunction

  // A reset pin low now or released within the last few domain edges.
  function automatic bit reset_near(int domain, longint k);
    if (reset_drive[domain] == 1'b0) return 1'b1;
    return k <= nth_edge(domain, reset_rise[domain], RESET_RELEASE_MAX + 3);
  endfunction

  // MESH WRITE AGENT
  bit          mesh_on = 1'b0;
  int          mesh_percent = 100;
  int          mesh_regions [$];
  logic [21:0] mesh_window = '0;
  bit          mesh_swap_last = 1'b0;
  bit          mesh_swapping = 1'b0;
  line_t       mesh_line;
  bit          mesh_have = 1'b0;
  bit          mesh_restart = 1'b0;        // a core reset dropped the line in progress
  int          mesh_beat = 0;
  longint      mesh_beat0 = 0;
  longint      mesh_last_accept = 0;
  logic [11:0] mesh_tag = '0;
  int          region_plan_count = 0;      // lines left in the first planned region
  int          region_plan_first = -1;
  int          region_plan_second = -1;

  int          mesh_budget = -1;           // lines left to send, or -1 for no limit
  bit          mesh_in_order = 1'b0;       // regions taken from the list in turn
  int          mesh_order_next = 0;

  // Region numbers that reach every log bank and the high region bits.
  function automatic int region_at(int bank, int high, int low);
    return (high << 9) | (bank << 6) | low;
  endfunction

  function automatic line_t new_line();
    line_t line;
    int region;
    for (int i = 0; i < 16; i++) line.data[32 * i +: 32] = $urandom;
    line.be = {$urandom, $urandom};
    if (region_plan_first >= 0) begin
      region = (region_plan_count > 0) ? region_plan_first : region_plan_second;
      if (region_plan_count > 0) region_plan_count--;
    end else if (mesh_regions.size() > 0 && mesh_in_order) begin
      region = mesh_regions[mesh_order_next % mesh_regions.size()];
      mesh_order_next++;
    end else if (mesh_regions.size() > 0) begin
      region = mesh_regions[$urandom_range(mesh_regions.size() - 1)];
    end else begin
      region = $urandom_range(REGIONS - 1);
    end
    line.hdr[35:14] = mesh_window + 22'(region) + (22'($urandom_range(31)) << REGION_BITS);
    line.hdr[13:0]  = 14'($urandom);
    line.hdr[47:36] = mesh_tag;
    mesh_tag++;
    line.region = region;
    line.region_other = -1;
    line.beat0_cycle = 0;
    line.accept_cycle = 0;
    return line;
  endfunction

  function automatic void mesh_agent(longint k);
    if (mesh_restart) begin
      mesh_restart = 1'b0;
      mesh_have = 1'b0;
      mesh_beat = 0;
      next_mesh_wr_valid = 1'b0;
    end else if (mesh_wr_valid && mesh_wr_ready === 1'b1) begin
      if (port_shut(CORE, k)) fail("mesh write accepted during a core reset");
      if (mesh_beat == 0) begin
        mesh_beat0 = k;
        mesh_beat = 1;
      end else begin
        mesh_line.beat0_cycle = mesh_beat0;
        mesh_line.accept_cycle = k;
        void'(model.add_line(mesh_line));
        mesh_last_accept = k;
        mesh_beat = 0;
        mesh_have = 1'b0;
        mesh_swapping = 1'b0;
      end
    end else if (mesh_wr_valid) begin
      return;
    end
    if (mesh_beat == 0 && (!mesh_on || mesh_budget == 0 || $urandom_range(99) >= mesh_percent)) begin
      next_mesh_wr_valid = 1'b0;
      return;
    end
    if (mesh_beat == 1 && mesh_percent < 100 && $urandom_range(99) >= mesh_percent) begin
      next_mesh_wr_valid = 1'b0;
      return;
    end
    if (!mesh_have) begin
      if (mesh_budget > 0) mesh_budget--;
      mesh_line = new_line();
      mesh_have = 1'b1;
      mesh_swapping = mesh_swap_last;
      mesh_swap_last = 1'b0;
    end
    next_mesh_wr_valid = 1'b1;
    if (mesh_beat == 0) begin
      next_mesh_wr_data = mesh_line.data[255:0];
      next_mesh_wr_be   = mesh_line.be[31:0];
      next_mesh_wr_hdr  = mesh_line.hdr;
      next_mesh_wr_last = mesh_swapping;
    end else begin
      next_mesh_wr_data = mesh_line.data[511:256];
      next_mesh_wr_be   = mesh_line.be[63:32];
      next_mesh_wr_hdr  = {$urandom, 16'($urandom)};
      next_mesh_wr_last = !mesh_swapping;
    end
  endfunction

  // COMPLETION AGENT
  int     cpl_percent = 100;
  longint cpl_shown = -1;                   // edge at which the tag on the pins appeared
  longint ack_event_cycle [2][$];
  longint ack_event_value [2][$];
  int     retire_worst = 0;
  bit     retire_measure = 1'b0;

  // From the div2 edge that takes the last acknowledge a line needs to the edge that shows its tag.
  function automatic void measure_retire(longint number);
    longint latest;
    latest = -1;
    for (int p = 0; p < 2; p++) begin
      if (!is_live(model.state[p]) || !model.base_known[p] || number < model.base[p]) continue;
      while (ack_event_value[p].size() > 0 && ack_event_value[p][0] <= number) begin
        void'(ack_event_value[p].pop_front());
        void'(ack_event_cycle[p].pop_front());
      end
      if (ack_event_cycle[p].size() > 0 && ack_event_cycle[p][0] > latest) latest = ack_event_cycle[p][0];
    end
    if (latest >= 0 && int'(cpl_shown - latest) > retire_worst) retire_worst = int'(cpl_shown - latest);
  endfunction

  function automatic void completion_agent(longint k);
    if (checks_on && mesh_cpl_valid === 1'b1) begin
      if (port_shut(CORE, k)) fail("completion valid during a core reset");
      if ($isunknown(mesh_cpl_tag)) fail("completion tag unknown");
      if (cpl_shown < 0) cpl_shown = k - 1;
      if (mesh_cpl_ready) begin
        if (retire_measure) measure_retire(model.completed);
        if (!model.complete(mesh_cpl_tag, k, cpl_shown)) fail(model.error);
        cpl_shown = -1;
      end
    end
    next_mesh_cpl_ready = (cpl_percent >= 100) || ($urandom_range(99) < cpl_percent);
  endfunction

  // REGION AGENT (COPY ENGINE)
  int     rgn_percent = 100;
  int     copy_delay = 40;
  bit     copy_hold = 1'b0;
  int     held_regions [$];
  longint done_due [$];
  int     done_region [$];
  longint last_stream = 0;
  longint last_done = 0;
  longint last_done_head = 0;               // lines allocated by the last done; its entry waits for them
  bit     rgn_offer = 1'b0;            // valid was high at the last edge and not taken
  bit     resync_enabled = 1'b0;
  longint walker_stopped = 0;          // since when the walker must not start a region
  int     extra_done = -1;             // a done the sequence sends by itself

  function automatic bit walker_may_run();
    return resync_enabled && model.state[0] != STATE_DOWN && model.state[1] != STATE_DOWN;
  endfunction

  function automatic void region_agent(longint k);
    int region;
    if (!walker_may_run()) begin
      if (walker_stopped < 0) walker_stopped = k;
    end else begin
      walker_stopped = -1;
    end
    if (checks_on && mesh_rgn_valid === 1'b1) begin
      if (port_shut(CORE, k)) fail("region stream valid during a core reset");
      if ($isunknown(mesh_rgn_number)) fail("region number unknown");
      if (!rgn_offer && walker_stopped >= 0 && k - walker_stopped > 16)
        fail($sformatf("region %0d offered while a path is down or resync is off", mesh_rgn_number));
      if (mesh_rgn_ready) begin
        region = int'(mesh_rgn_number);
        if (trace_pins) $display("TRACE %0d region %0d streamed", k, region);
        if (!model.region_streamed(region, k)) fail(model.error);
        last_stream = k;
        if (copy_hold) held_regions.push_back(region);
        else begin
          done_due.push_back(k + copy_delay + $urandom_range(copy_delay));
          done_region.push_back(region);
        end
        rgn_offer = 1'b0;
      end else begin
        rgn_offer = 1'b1;
      end
    end else begin
      rgn_offer = 1'b0;
    end
    next_mesh_rgn_ready = (rgn_percent >= 100) || ($urandom_range(99) < rgn_percent);
    next_mesh_rgn_done_valid = 1'b0;
    if (extra_done >= 0) begin
      next_mesh_rgn_done_valid = 1'b1;
      next_mesh_rgn_done_number = 17'(extra_done);
      extra_done = -1;
    end else if (done_due.size() > 0 && done_due[0] <= k + 1) begin
      void'(done_due.pop_front());
      region = done_region.pop_front();
      next_mesh_rgn_done_valid = 1'b1;
      next_mesh_rgn_done_number = 17'(region);
      if (trace_pins) $display("TRACE %0d region %0d done", k + 1, region);
      last_done = k + 1;
      last_done_head = model.head;
      model.region_done(region, k + 1);
    end
  endfunction

  // Dones of held copies go out one a cycle from now.
  function automatic void release_copies();
    while (held_regions.size() > 0) begin
      done_due.push_back(cycle + 1);
      done_region.push_back(held_regions.pop_front());
    end
  endfunction

  // PATH MONITOR, REMOTE AND ACKNOWLEDGES
  logic [639:0] flit_last [2];
  bit      flit_last_valid [2] = '{1'b0, 1'b0};
  bit      flit_last_taken [2] = '{1'b0, 1'b0};
  longint  first_issue_next [2] = '{0, 0};
  int      ingress_worst = 0;
  bit      ingress_measure = 1'b0;
  longint  down_message [2] = '{-1, -1};   // first edge its path-down message was offered to a ready port
  int      down_worst = 0;
  bit      ack_pending [2] = '{1'b0, 1'b0};
  longint  ack_pending_value [2] = '{0, 0};
  bit      ack_pending_stale [2] = '{1'b0, 1'b0};
  int      forced_ack [2] = '{-1, -1};
  longint  flits_taken [2] = '{0, 0};

  function automatic bit flit_rule_on(int p, longint k);
    if (model.state[p] == STATE_DOWN) return 1'b0;
    if (reset_near(DIV2, k) || reset_near(CORE, k)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void flit_monitor(int p, longint k);
    logic         valid;
    logic [639:0] data;
    logic [15:0]  seq;
    longint       number;
    longint       floor;
    bit           loaded;
    int           latency;
    valid = flit_valid[p];
    data = flit_data[p];
    if (!checks_on) return;
    if ($isunknown(valid)) fail($sformatf("path %s flit valid unknown", p ? "B" : "A"));
    if (valid && port_shut(DIV2, k)) fail($sformatf("path %s flit valid during a reset", p ? "B" : "A"));

    // path loss
    if (model.state[p] == STATE_DOWN && down_message[p] >= 0 && valid) begin
      if (k - down_message[p] > LIMIT_PATH_DOWN)
        fail($sformatf("path %s flit still valid %0d cycles after its path-down message", p ? "B" : "A",
                       k - down_message[p]));
      if (int'(k - down_message[p]) > down_worst) down_worst = int'(k - down_message[p]);
    end
    if (model.state[p] == STATE_DOWN && down_message[p] < 0 && valid)
      fail($sformatf("path %s flit valid while the path is down", p ? "B" : "A"));

    if (valid) begin
      if ($isunknown(data)) fail($sformatf("path %s flit data unknown: %h", p ? "B" : "A", data));
      seq = data[639:624];
      if (!model.base_known[p] && model.state[p] != STATE_DOWN) begin
        if (!model.find_base(p, data, k))
          fail($sformatf("path %s first flit after path-up matches no line: %h", p ? "B" : "A", data));
        else if (seq != 16'h0)
          fail($sformatf("path %s first flit after path-up has sequence %0d, not 0", p ? "B" : "A", seq));
        first_issue_next[p] = model.base[p];
      end
      if (model.base_known[p]) begin
        number = model.line_number(p, seq, model.base[p] + remotes[p].expected);
        if (!model.flit_matches(number, data)) begin
          if (model.lines.exists(number))
            fail($sformatf("path %s flit of line %0d (sequence %0d) differs:\n  seen     %h\n  expected %h",
                           p ? "B" : "A", number, seq, data, flit_image(model.lines[number], seq)));
          else
            fail($sformatf("path %s flit with sequence %0d names no line outstanding", p ? "B" : "A", seq));
        end
        loaded = !flit_last_valid[p] || flit_last_taken[p] || data !== flit_last[p];
        if (loaded && model.state[p] != STATE_DOWN) begin
          if (number >= first_issue_next[p]) begin
            if (number == first_issue_next[p] && ingress_measure && !reset_near(DIV2, k)) begin
              latency = int'((k - 2) - model.lines[number].beat0_cycle);
              if (latency > ingress_worst) ingress_worst = latency;
            end
            first_issue_next[p] = number + 1;
          end
          floor = model.acked_before(p, k - 12);
          if (number < floor)
            fail($sformatf("path %s reissued line %0d below its acknowledge pointer %0d", p ? "B" : "A",
                           number, floor));
          if (model.state[p] == STATE_RETRAIN && k - model.state_cycle[p] > 10)
            fail($sformatf("path %s read line %0d during a retrain", p ? "B" : "A", number));
        end
        if (flit_ready[p] && model.state[p] != STATE_DOWN) begin
          void'(remotes[p].flit_taken(seq, k, model.state[p] == STATE_RETRAIN));
          if (remotes[p].error != "") fail(remotes[p].error);
          flits_taken[p]++;
        end
      end
    end
    flit_last_valid[p] = (valid === 1'b1);
    flit_last[p] = data;
    flit_last_taken[p] = (valid === 1'b1) && flit_ready[p];
    next_flit_ready[p] = remotes[p].ready_next();
  endfunction

  // Acknowledges are decided one div2 edge ahead and enter the model on the edge that takes them.
  function automatic void ack_agent(int p, longint k);
    longint value;
    if (ack_pending[p] && ack_valid[p]) begin
      if (!ack_pending_stale[p]) model.acknowledge(p, ack_pending_value[p], k);
      if (!ack_pending_stale[p] && retire_measure) begin
        ack_event_cycle[p].push_back(k);
        ack_event_value[p].push_back(ack_pending_value[p]);
      end
    end
    ack_pending[p] = 1'b0;
    next_ack_valid[p] = 1'b0;
    if (rst_div2_n === 1'b0) remotes[p].adapter_reset();
    if (forced_ack[p] >= 0) begin
      next_ack_valid[p] = 1'b1;
      next_ack_seq[p] = 16'(forced_ack[p]);
      forced_ack[p] = -1;
      return;
    end
    if (reset_near(DIV2, k + 2) && !remotes[p].stale) return;
    if (remotes[p].ack_next(k + 2, value)) begin
      next_ack_valid[p] = 1'b1;
      next_ack_seq[p] = 16'(value - 1);
      ack_pending[p] = 1'b1;
      ack_pending_value[p] = model.base[p] + value;
      ack_pending_stale[p] = remotes[p].stale;
    end
  endfunction

  // SIDEBAND AGENT
  logic [31:0] sb_queue [2][$];
  bit          sb_busy [2] = '{1'b0, 1'b0};
  longint      sb_offered [2] = '{0, 0};       // first edge of the offer since the port was last seen not ready
  int          sb_count [2] = '{0, 0};
  logic [31:0] error_expected = '0;

  function automatic void handle_message(int p, logic [3:0] code, longint k);
    path_state_e previous;
    path_state_e next;
    previous = model.state[p];
    next = model.message(p, code, k);
    if (trace_pins) $display("TRACE %0d path %s message %0h: %s to %s, head %0d", k, p ? "B" : "A", code,
                             previous.name(), next.name(), model.head);
    if (!code_known(code)) error_expected[p ? BIT_SB_CODE_B : BIT_SB_CODE_A] = 1'b1;
    if (is_live(previous) && next == STATE_DOWN) begin
      down_message[p] = sb_offered[p];
      remotes[p].ack_hold = 1'b1;
    end
    if (previous == STATE_DOWN && next == STATE_UP_WAIT) begin
      remotes[p].restart();
      remotes[p].ack_hold = 1'b0;
      down_message[p] = -1;
    end
    if (previous == STATE_UP_WAIT && next == STATE_DOWN) down_message[p] = sb_offered[p];
    if (code == CODE_RETRAIN_START && is_live(previous)) remotes[p].rewind();
    if (code == CODE_RETRAIN_DONE && is_live(previous)) remotes[p].retrain_done();
  endfunction

  // The link layer sends PATH_UP to a lost path only once every acknowledge of the old numbering has
  // arrived. Acknowledges held back at the loss are lost with the link.
  function automatic bit message_may_go(int p);
    if (sb_queue[p][0][31:28] != CODE_PATH_UP || model.state[p] != STATE_DOWN) return 1'b1;
    if (remotes[p].ack_hold) remotes[p].drop_acks();
    return !remotes[p].acks_pending() && !next_ack_valid[p] && !ack_valid[p];
  endfunction

  function automatic void sideband_agent(int p, longint k);
    if (checks_on && $isunknown(sb_ready[p])) fail($sformatf("path %s sideband ready unknown", p ? "B" : "A"));
    if (sb_valid[p] && sb_ready[p] !== 1'b1) sb_offered[p] = k + 1;
    if (sb_valid[p] && sb_ready[p] === 1'b1) begin
      if (port_shut(DIV4, k)) fail($sformatf("path %s sideband message accepted during a reset", p ? "B" : "A"));
      handle_message(p, sb_data[p][31:28], k);
      sb_count[p]++;
      sb_busy[p] = 1'b0;
    end
    if (!sb_busy[p] && sb_queue[p].size() > 0 && message_may_go(p)) begin
      next_sb_data[p] = sb_queue[p].pop_front();
      sb_busy[p] = 1'b1;
      sb_offered[p] = k + 1;
    end
    next_sb_valid[p] = sb_busy[p];
  endfunction

  // AXI4-LITE AGENT
  logic [7:0]  axi_write_addr;
  logic [31:0] axi_write_data;
  int          axi_write_state = 0;      // 0 idle, 1 address and data, 2 response
  bit          axi_aw_done, axi_w_done;
  int          axi_aw_wait, axi_w_wait;
  logic [1:0]  axi_write_resp;
  longint      axi_write_accepted = 0;
  logic [7:0]  axi_read_addr;
  int          axi_read_state = 0;       // 0 idle, 1 address, 2 data
  logic [31:0] axi_read_data;
  logic [1:0]  axi_read_resp;
  longint      axi_read_taken;
  int          axi_ready_percent = 100;

  function automatic void axi_agent(longint k);
    bit aw, w, ar;
    if (!checks_on) return;
    if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}))
      fail("AXI4-Lite handshake unknown");
    aw = axi_awvalid && axi_awready;
    w  = axi_wvalid && axi_wready;
    ar = axi_arvalid && axi_arready;
    if ((aw || w || ar) && port_shut(DIV2, k)) fail("AXI4-Lite transfer accepted during a reset");

    // write
    if (axi_bvalid && axi_write_state != 2 && !reset_near(DIV2, k)) fail("AXI4-Lite write response with no write");
    if (axi_write_state == 1) begin
      if (aw) axi_aw_done = 1'b1;
      if (w) axi_w_done = 1'b1;
      if (axi_aw_done && axi_w_done) begin
        axi_write_state = 2;
        axi_write_accepted = k;
        if (axi_write_addr == OFFSET_CTRL) resync_enabled = axi_write_data[0];
        if (axi_write_addr == OFFSET_WINDOW_BASE) model.set_window_base(axi_write_data[21:0], k);
      end
      if (axi_aw_wait > 0) axi_aw_wait--;
      if (axi_w_wait > 0) axi_w_wait--;
    end else if (axi_write_state == 2 && axi_bvalid && axi_bready) begin
      if ($isunknown(axi_bresp)) fail("AXI4-Lite write response unknown");
      axi_write_resp = axi_bresp;
      axi_write_state = 0;
    end
    next_axi_awvalid = (axi_write_state == 1) && !axi_aw_done && axi_aw_wait == 0;
    next_axi_wvalid  = (axi_write_state == 1) && !axi_w_done && axi_w_wait == 0;
    next_axi_awaddr  = axi_write_addr;
    next_axi_wdata   = axi_write_data;
    next_axi_bready  = (axi_ready_percent >= 100) || ($urandom_range(99) < axi_ready_percent);

    // read
    if (axi_rvalid && axi_read_state != 2 && !reset_near(DIV2, k)) fail("AXI4-Lite read data with no read");
    if (axi_read_state == 1 && ar) begin
      axi_read_state = 2;
      axi_read_taken = k;
    end else if (axi_read_state == 2 && axi_rvalid && axi_rready) begin
      if ($isunknown({axi_rresp, axi_rdata})) fail("AXI4-Lite read data unknown");
      axi_read_data = axi_rdata;
      axi_read_resp = axi_rresp;
      axi_read_state = 0;
    end
    next_axi_arvalid = (axi_read_state == 1);
    next_axi_araddr  = axi_read_addr;
    next_axi_rready  = (axi_ready_percent >= 100) || ($urandom_range(99) < axi_ready_percent);
  endfunction

  // OUTPUT CHECKS
  function automatic void check_outputs(longint k);
    if (!checks_on) return;
    if ($isunknown({mesh_wr_ready, mesh_cpl_valid, mesh_rgn_valid}))
      fail("mesh port control output unknown");
    if (port_shut(CORE, k) && mesh_wr_ready === 1'b1) fail("mesh write ready during a core reset");
    if (div4_at(k)) begin
      for (int p = 0; p < 2; p++)
        if (port_shut(DIV4, k) && sb_ready[p] === 1'b1)
          fail($sformatf("path %s sideband ready during a reset", p ? "B" : "A"));
    end
    if (div2_at(k) && port_shut(DIV2, k) && (axi_awready === 1'b1 || axi_wready === 1'b1 || axi_arready === 1'b1))
      fail("AXI4-Lite ready during a reset");
  endfunction

  // CYCLE
  task automatic step();
    longint k;
    k = cycle;
    next_clk_div_sync = (cycle + 1 == sync_plan);
    check_outputs(k);
    completion_agent(k);
    region_agent(k);
    mesh_agent(k);
    if (div2_at(k)) begin
      for (int p = 0; p < 2; p++) begin
        flit_monitor(p, k);
        ack_agent(p, k);
      end
      axi_agent(k);
    end
    if (div4_at(k)) begin
      for (int p = 0; p < 2; p++) sideband_agent(p, k);
    end
  endtask

  // Inputs change on the falling edge, and outputs are sampled a quarter period later.
  always begin
    @(negedge clk_core);
    if (rst_core_n != reset_drive[CORE]) begin
      if (reset_drive[CORE]) reset_rise[CORE] = cycle; else reset_fall[CORE] = cycle;
    end
    if (rst_div2_n != reset_drive[DIV2]) begin
      if (reset_drive[DIV2]) reset_rise[DIV2] = cycle; else reset_fall[DIV2] = cycle;
    end
    if (rst_div4_n != reset_drive[DIV4]) begin
      if (reset_drive[DIV4]) reset_rise[DIV4] = cycle; else reset_fall[DIV4] = cycle;
    end
    rst_core_n = reset_drive[CORE];
    rst_div2_n = reset_drive[DIV2];
    rst_div4_n = reset_drive[DIV4];
    apply_drives();
    #(period_ns / 4.0);
    step();
    cycle++;
    ->tick;
  end

  // STABILITY RULES
  // Sampled on the rising edge, where valid and ready meet. Divided-clock ports hold for two core cycles,
  // and a flit may drop on a path loss.
  bit cpl_rule = 1'b0;
  bit rgn_rule = 1'b0;
  bit div2_next = 1'b0;
  bit flit_rule [2] = '{1'b0, 1'b0};
  bit axi_rule = 1'b0;
  always @(negedge clk_core) begin
    cpl_rule <= checks_on && !reset_near(CORE, cycle) && !reset_near(CORE, cycle - 2);
    rgn_rule <= checks_on && !reset_near(CORE, cycle) && !reset_near(CORE, cycle - 2);
    div2_next <= div2_at(cycle);
    for (int p = 0; p < 2; p++) flit_rule[p] <= checks_on && flit_rule_on(p, cycle) && flit_rule_on(p, cycle - 2);
    axi_rule <= checks_on && !reset_near(DIV2, cycle) && !reset_near(CORE, cycle);
  end

  completion_stable: assert property (@(posedge clk_core) disable iff (!cpl_rule)
    (mesh_cpl_valid && !mesh_cpl_ready) |=> (mesh_cpl_valid && $stable(mesh_cpl_tag)))
    else fail("completion valid dropped or tag changed while not ready");

  region_stable: assert property (@(posedge clk_core) disable iff (!rgn_rule)
    (mesh_rgn_valid && !mesh_rgn_ready) |=> (mesh_rgn_valid && $stable(mesh_rgn_number)))
    else fail("region valid dropped or number changed while not ready");

  // Checked on the later div2 edge, against the one before it.
  flit_a_stable: assert property (@(posedge clk_core) disable iff (!flit_rule[0])
    (div2_next && $past(div2_next && pa_flit_valid && !flit_ready[0], 2))
      |-> (pa_flit_valid && pa_flit_data == $past(pa_flit_data, 2)))
    else fail("path A flit valid dropped or data changed while not ready");

  flit_b_stable: assert property (@(posedge clk_core) disable iff (!flit_rule[1])
    (div2_next && $past(div2_next && pb_flit_valid && !flit_ready[1], 2))
      |-> (pb_flit_valid && pb_flit_data == $past(pb_flit_data, 2)))
    else fail("path B flit valid dropped or data changed while not ready");

  write_response_stable: assert property (@(posedge clk_core) disable iff (!axi_rule)
    (div2_next && $past(div2_next && axi_bvalid && !axi_bready, 2))
      |-> (axi_bvalid && axi_bresp == $past(axi_bresp, 2)))
    else fail("AXI4-Lite write response dropped or changed while not ready");

  read_data_stable: assert property (@(posedge clk_core) disable iff (!axi_rule)
    (div2_next && $past(div2_next && axi_rvalid && !axi_rready, 2))
      |-> (axi_rvalid && {axi_rresp, axi_rdata} == $past({axi_rresp, axi_rdata}, 2)))
    else fail("AXI4-Lite read data dropped or changed while not ready");

  // SEQUENCE FUNCTIONS
  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic axi_write(logic [7:0] addr, logic [31:0] data, output logic [1:0] resp,
                           input int aw_wait = 0, input int w_wait = 0);
    int guard;
    axi_write_addr = addr;
    axi_write_data = data;
    axi_aw_done = 1'b0;
    axi_w_done = 1'b0;
    axi_aw_wait = aw_wait;
    axi_w_wait = w_wait;
    axi_write_state = 1;
    guard = 0;
    while (axi_write_state != 0) begin
      @(tick);
      if (++guard > 2000) fail($sformatf("AXI4-Lite write to %02h never completed", addr));
    end
    resp = axi_write_resp;
  endtask

  task automatic axi_read(logic [7:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int guard;
    axi_read_addr = addr;
    axi_read_state = 1;
    guard = 0;
    while (axi_read_state != 0) begin
      @(tick);
      if (++guard > 2000) fail($sformatf("AXI4-Lite read of %02h never completed", addr));
    end
    data = axi_read_data;
    resp = axi_read_resp;
  endtask

  task automatic reg_write(logic [7:0] addr, logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, resp);
    if (resp !== RESP_OKAY) fail($sformatf("write to %02h answered %b", addr, resp));
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== RESP_OKAY) fail($sformatf("read of %02h answered %b", addr, resp));
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", what, addr, data, value, mask));
  endtask

  function automatic path_state_e status_state(logic [31:0] status, int p);
    return path_state_e'(p ? status[3:2] : status[1:0]);
  endfunction

  task automatic send_message(int p, logic [3:0] code);
    int count;
    int guard;
    count = sb_count[p];
    sb_queue[p].push_back({code, 28'($urandom)});
    guard = 0;
    while (sb_count[p] == count) begin
      @(tick);
      if (++guard > 400) fail($sformatf("path %s sideband message %0h never taken", p ? "B" : "A", code));
    end
  endtask

  task automatic wait_state(int p, path_state_e wanted, string what);
    logic [31:0] status;
    for (int i = 0; i < 100; i++) begin
      reg_read(OFFSET_STATUS, status);
      if (status_state(status, p) == wanted) return;
    end
    fail($sformatf("path %s %s: STATUS %08h", p ? "B" : "A", what, status));
  endtask

  task automatic path_up(int p);
    send_message(p, CODE_PATH_UP);
    path_live(p);
  endtask

  task automatic path_live(int p);
    wait_state(p, STATE_LIVE, "did not come up");
    if (model.state[p] == STATE_UP_WAIT) begin
      model.state[p] = STATE_LIVE;
      model.state_cycle[p] = cycle;
      model.base_from_status(p, cycle);
      if (model.base_known[p]) first_issue_next[p] = model.base[p];
    end
  endtask

  // Acknowledges stop a while before the message, so the acknowledge pointer at the loss is known.
  task automatic path_down(int p);
    remotes[p].ack_hold = 1'b1;
    wait_cycles(24);
    send_message(p, CODE_PATH_DOWN);
    wait_state(p, STATE_DOWN, "did not go down");
  endtask

  task automatic wait_idle_mesh();
    mesh_on = 1'b0;
    while (mesh_beat != 0 || mesh_wr_valid) @(tick);
  endtask

  task automatic wait_completions(int limit);
    int guard;
    guard = 0;
    while (model.completed < model.head) begin
      @(tick);
      if (++guard > limit)
        fail($sformatf("%0d of %0d writes completed", model.completed, model.head));
    end
  endtask

  task automatic resync_converge(int limit);
    int guard;
    logic [31:0] status;
    guard = 0;
    while (model.copies_open() > 0 || done_due.size() > 0 || model.regions_needed() > 0
           || cycle - last_stream < 300 || model.completed < last_done_head || cycle - last_done < 40) begin
      @(tick);
      if (++guard > limit) begin
        if (!model.resync_complete()) fail(model.error);
        fail($sformatf("resync still busy with %0d copies open", model.copies_open()));
      end
    end
    if (!model.resync_complete()) fail(model.error);

    // The walker records HEAD when a done reaches it, a few cycles after the pin, so the
    // last entry can wait for lines allocated after the done was sent. Their retirement has
    // no fixed latency, so the table is polled until it empties.
    guard = 0;
    reg_read(OFFSET_STATUS, status);
    while (status[11:8] !== 4'd0) begin
      if (++guard > 40) fail($sformatf("resync table still holds %0d regions", status[11:8]));
      wait_cycles(50);
      reg_read(OFFSET_STATUS, status);
    end
    reg_expect(OFFSET_STREAMED, 32'hFFFF_FFFF, 32'(model.streamed), "regions streamed");
  endtask

  function automatic bit is_held(int region);
    foreach (held_regions[i]) if (held_regions[i] == region) return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_held(int region);
    int guard;
    guard = 0;
    while (!is_held(region)) begin
      @(tick);
      if (++guard > 6000) fail($sformatf("region %0d was never streamed", region));
    end
  endtask

  task automatic send_lines(int regions [$], int count);
    mesh_regions = regions;
    mesh_budget = count;
    mesh_on = 1'b1;
    while (mesh_budget != 0 || mesh_beat != 0 || mesh_wr_valid) @(tick);
    mesh_on = 1'b0;
    mesh_budget = -1;
  endtask

  function automatic void send_done(int region);
    done_due.push_back(cycle + 1);
    done_region.push_back(region);
  endfunction

  // Waits for a table of held copies, or takes what is held once none has come for a while.
  task automatic take_held(ref int batch [$]);
    int guard;
    int count;
    batch.delete();
    guard = 0;
    count = held_regions.size();
    while (held_regions.size() < RESYNC_TABLE && guard < 7000) begin
      @(tick);
      guard = (held_regions.size() == count) ? guard + 1 : 0;
      count = held_regions.size();
    end
    while (held_regions.size() > 0 && batch.size() < RESYNC_TABLE) batch.push_back(held_regions.pop_front());
  endtask

  // Regions of the lines that a lost path misses are marked.
  task automatic mark_regions(int p, int regions [$], int lines);
    longint start;
    mesh_regions = regions;
    wait_cycles(80);
    path_down(p);
    start = model.head;
    while (model.head < start + lines) @(tick);
  endtask

  // BRING-UP
  task automatic bring_up(bit up_a, bit up_b, bit clear_log);
    logic [31:0] data;
    for (int d = 0; d < 3; d++) reset_drive[d] = 1'b0;
    wait_cycles(4);
    sync_plan = cycle + 2;
    sync_cycle = sync_plan;
    wait_cycles(44);
    for (int d = 0; d < 3; d++) reset_drive[d] = 1'b1;
    wait_cycles(2);
    checks_on = 1'b1;
    model.core_reset(cycle);
    reg_expect(OFFSET_ID, 32'hFFFF_FFFF, ID_RESET, "ID after reset");
    if (clear_log) begin
      wait_sweep();
      reg_write(OFFSET_LOG_CMD, 32'h1);
      wait_sweep();
      model.log_cleared(axi_write_accepted);
    end
    if (up_a) path_up(0);
    if (up_b) path_up(1);
  endtask

  task automatic wait_sweep();
    logic [31:0] data;
    for (int i = 0; i < 200; i++) begin
      reg_read(OFFSET_LOG_CMD, data);
      if (data[0] === 1'b0) return;
    end
    fail("log sweep never ended");
  endtask

  task automatic drain_and_pass();
    logic [31:0] data;
    logic [15:0] count;
    wait_idle_mesh();
    wait_completions(20000);
    wait_cycles(20);
    for (int p = 0; p < 2; p++) begin
      if (is_live(model.state[p]) && model.base_known[p]) begin
        if (remotes[p].expected != model.head - model.base[p])
          fail($sformatf("path %s delivered %0d of %0d lines", p ? "B" : "A", remotes[p].expected,
                         model.head - model.base[p]));
        count = 16'(model.head - model.base[p]);
        reg_expect(p ? OFFSET_PATH_B : OFFSET_PATH_A, 32'hFFFF_FFFF, {count, count}, "pointers after drain");
      end
    end
    reg_expect(OFFSET_OCCUPANCY, 32'h1FF, 32'h0, "occupancy after drain");
    reg_read(OFFSET_ERROR, data);
    if ((data & ERROR_MASK) !== (error_expected & ERROR_MASK))
      fail($sformatf("ERROR reads %08h, expected %08h", data, error_expected));
    wait_cycles(4);
    $display("BENCH PASS");
    $finish;
  endtask

  // The round trip of 480 ns runs from allocation to retirement. The remote takes off the ingress-to-flit
  // limit and the acknowledge-to-retire allowance, and answers at the last div2 edge within what is left.
  function automatic int round_trip_cycles();
    int cycles;
    cycles = int'(ROUND_TRIP_NS / period_ns) - LIMIT_INGRESS - ACK_TO_RETIRE;
    return cycles - cycles % 2;
  endfunction

  function automatic real rate_pct(longint from, longint to);
    real worst;
    real rate;
    worst = 1000.0;
    for (int p = 0; p < 2; p++) begin
      rate = 100.0 * 2.0 * real'(remotes[p].window_count) / real'(to - from);
      if (rate < worst) worst = rate;
    end
    return worst;
  endfunction

  task automatic measure_window(int settle, int length);
    for (int p = 0; p < 2; p++) begin
      remotes[p].window_from = cycle + settle;
      remotes[p].window_to = cycle + settle + length;
      remotes[p].window_count = 0;
    end
    wait_cycles(settle + length + 2);
  endtask

  // RUNS
  task automatic run_workload();
    logic [31:0] data;
    remotes[0].ack_delay = round_trip_cycles();
    remotes[1].ack_delay = round_trip_cycles();
    mesh_regions = '{3, 4, 5, 6};
    mesh_on = 1'b1;
    ingress_measure = 1'b1;
    retire_measure = 1'b1;
    // A tracker that fills admits lines in bursts, one round trip apart, so the window spans about forty
    // round trips, and the part of a burst at its ends moves the rate by less than half a percent.
    measure_window(1500, 20000);
    reg_read(OFFSET_OCCUPANCY, data);
    if (data[8:0] > DEPTH) fail($sformatf("occupancy %0d over the tracker depth", data[8:0]));
    $display("FIGURE line_rate_pct %.2f", rate_pct(remotes[0].window_from, remotes[0].window_to));
    $display("FIGURE tracker_depth %0d", DEPTH);
    $display("FIGURE ingress_to_flit_cycles %0d", ingress_worst);
    $display("FIGURE ack_to_retire_cycles %0d", retire_worst);
    drain_and_pass();
  endtask

  task automatic run_short_rtt();
    mesh_regions = '{3, 4};
    mesh_on = 1'b1;
    ingress_measure = 1'b1;
    measure_window(300, 3000);
    $display("FIGURE peak_rate_pct %.2f", rate_pct(remotes[0].window_from, remotes[0].window_to));
    $display("FIGURE ingress_to_flit_cycles %0d", ingress_worst);
    ingress_measure = 1'b0;

    // back-pressure on every port
    mesh_percent = 70;
    cpl_percent = 60;
    remotes[0].ready_percent = 70;
    remotes[1].ready_percent = 50;
    axi_ready_percent = 50;
    wait_cycles(1500);
    mesh_percent = 100;
    cpl_percent = 100;
    remotes[0].ready_percent = 100;
    remotes[1].ready_percent = 100;
    drain_and_pass();
  endtask

  task automatic run_path_loss();
    logic [31:0] earlier;
    logic [31:0] later;
    mesh_regions = '{region_at(0, 0, 10), region_at(1, 255, 11), region_at(6, 7, 12), region_at(7, 170, 13)};
    mesh_on = 1'b1;
    for (int p = 0; p < 2; p++) begin
      wait_cycles(400);

      // ready held low at the loss
      remotes[p].ready_percent = 0;
      wait_cycles(12);
      if (flit_valid[p] !== 1'b1) fail($sformatf("path %s holds no flit before its loss", p ? "B" : "A"));
      path_down(p);
      wait_cycles(20);
      remotes[p].ready_percent = 100;

      // acknowledges of a lost path are ignored
      reg_read(p ? OFFSET_PATH_B : OFFSET_PATH_A, earlier);
      forced_ack[p] = int'(earlier[15:0]) + 2;
      wait_cycles(8);
      forced_ack[p] = int'(earlier[15:0]) + 5;
      wait_cycles(8);
      reg_read(p ? OFFSET_PATH_B : OFFSET_PATH_A, later);
      if (later[15:0] !== earlier[15:0])
        fail($sformatf("path %s took an acknowledge while down: %08h then %08h", p ? "B" : "A", earlier, later));

      // messages that leave a lost path down
      send_message(p, CODE_RETRAIN_START);
      send_message(p, CODE_RETRAIN_DONE);
      send_message(p, CODE_PATH_DOWN);
      wait_state(p, STATE_DOWN, "left DOWN on a retrain or path-down message");
      wait_cycles(600);
      path_up(p);
    end

    // loss with ready high
    wait_cycles(400);
    remotes[0].ready_percent = 60;
    path_down(0);
    remotes[0].ready_percent = 100;
    wait_cycles(300);
    path_up(0);
    wait_cycles(300);
    $display("FIGURE path_down_to_last_flit_cycles %0d", down_worst);

    mesh_regions = '{20, 21};
    wait_cycles(600);
    reg_write(OFFSET_CTRL, 32'h1);
    resync_converge(20000);
    drain_and_pass();
  endtask

  task automatic run_retrain();
    logic [31:0] data;
    mesh_regions = '{3, 4, 5};
    mesh_on = 1'b1;
    remotes[0].ready_percent = 80;
    remotes[1].ready_percent = 80;
    wait_cycles(300);

    // link errors, then a retrain, on each path and on both
    for (int p = 0; p < 3; p++) begin
      if (p != 1) remotes[0].link_errors();
      if (p != 0) remotes[1].link_errors();
      wait_cycles(20);
      fork
        if (p != 1) send_message(0, CODE_RETRAIN_START);
        if (p != 0) send_message(1, CODE_RETRAIN_START);
      join
      wait_cycles(30);
      fork
        if (p != 1) send_message(0, CODE_RETRAIN_DONE);
        if (p != 0) send_message(1, CODE_RETRAIN_DONE);
      join
      wait_cycles(300);
    end

    // a second start during the retrain
    remotes[0].link_errors();
    wait_cycles(10);
    send_message(0, CODE_RETRAIN_START);
    wait_cycles(16);
    send_message(0, CODE_RETRAIN_START);
    wait_cycles(16);
    send_message(0, CODE_RETRAIN_DONE);
    wait_cycles(300);

    // ready low through the retrain
    remotes[1].ready_percent = 0;
    wait_cycles(8);
    send_message(1, CODE_RETRAIN_START);
    wait_cycles(30);
    send_message(1, CODE_RETRAIN_DONE);
    wait_cycles(8);
    remotes[1].ready_percent = 80;
    wait_cycles(300);

    // messages that the table ignores
    send_message(0, CODE_RETRAIN_DONE);
    send_message(1, CODE_PATH_UP);
    wait_state(0, STATE_LIVE, "left LIVE on RETRAIN_DONE");
    wait_state(1, STATE_LIVE, "left LIVE on PATH_UP");
    wait_cycles(300);

    // late acknowledges after a retrain, with the ring refilled
    remotes[0].ready_percent = 100;
    remotes[1].ready_percent = 100;
    remotes[0].ack_delay = round_trip_cycles();
    wait_cycles(1400);
    send_message(0, CODE_RETRAIN_START);
    wait_state(0, STATE_RETRAIN, "did not retrain");
    wait_cycles(20);
    send_message(0, CODE_RETRAIN_DONE);
    for (int i = 0; i < 40; i++) begin
      reg_read(OFFSET_PATH_A, data);
      if (16'(data[31:16] - data[15:0]) > 16'(DEPTH))
        fail($sformatf("path A issue pointer %0d behind its acknowledge pointer %0d", data[31:16], data[15:0]));
      wait_cycles(20);
    end
    remotes[0].ack_delay = 4;
    drain_and_pass();
  endtask

  task automatic run_loss_regions();
    logic [31:0] data;
    longint start;
    int guard;
    int stale [$];
    int fresh [$];
    int cleared;
    int backlog [$];
    reg_write(OFFSET_WINDOW_BASE, 32'h0012_3450);
    mesh_window = 22'h12_3450;
    mesh_regions = '{1, 2, 3};
    mesh_on = 1'b1;
    wait_cycles(300);

    // retrain of A fills the ring, then A is lost with its backlog over two regions
    send_message(0, CODE_RETRAIN_START);
    region_plan_count = DEPTH / 2;
    region_plan_first = 70;
    region_plan_second = 71;
    guard = 0;
    while (cycle - mesh_last_accept < 60) begin
      @(tick);
      if (++guard > 4000) fail("the ring never filled during the retrain of path A");
    end
    reg_read(OFFSET_OCCUPANCY, data);
    if (data[8:0] > DEPTH) fail($sformatf("occupancy %0d over the tracker depth", data[8:0]));
    region_plan_first = -1;
    mesh_regions = '{72};
    send_message(0, CODE_PATH_DOWN);
    wait_state(0, STATE_DOWN, "did not go down");
    start = model.head;
    while (model.head < start + 600) @(tick);
    path_up(0);
    mesh_regions = '{200, 201};
    wait_cycles(800);
    reg_write(OFFSET_CTRL, 32'h1);
    resync_converge(20000);
    reg_write(OFFSET_CTRL, 32'h0);

    // a path that comes up again while its mark walk still runs
    send_message(0, CODE_RETRAIN_START);
    region_plan_count = DEPTH / 2;
    region_plan_first = region_at(3, 28, 3);
    region_plan_second = region_at(7, 14, 4);
    guard = 0;
    while (cycle - mesh_last_accept < 60) begin
      @(tick);
      if (++guard > 4000) fail("the ring never filled during the retrain of path A");
    end
    region_plan_first = -1;
    mesh_regions = '{202};
    sb_queue[0].push_back({CODE_PATH_DOWN, 28'($urandom)});
    send_message(0, CODE_PATH_UP);
    path_live(0);
    wait_cycles(600);
    reg_write(OFFSET_CTRL, 32'h1);
    resync_converge(20000);
    reg_write(OFFSET_CTRL, 32'h0);

    // a log clear while a lost path marks its lines
    mesh_regions = '{region_at(2, 33, 1)};
    path_down(1);
    wait_cycles(100);
    mesh_regions = '{region_at(6, 98, 2), region_at(4, 68, 3)};
    reg_write(OFFSET_LOG_CMD, 32'h1);
    wait_sweep();
    model.log_cleared(axi_write_accepted);
    wait_cycles(300);
    path_up(1);
    mesh_regions = '{203};
    wait_cycles(100);
    reg_write(OFFSET_CTRL, 32'h1);
    resync_converge(20000);
    reg_write(OFFSET_CTRL, 32'h0);

    // log clears while a lost path marks the first word of each bank, over older marks in those words
    for (int b = 0; b < 8; b++) stale.push_back(region_at(b, 0, 40 + b));
    for (int b = 0; b < 16; b++) fresh.push_back(region_at(b % 8, 0, b));
    for (int parity = 0; parity < 2; parity++) begin
      mesh_in_order = 1'b1;
      mesh_order_next = 0;
      mesh_on = 1'b1;
      mark_regions(1, stale, 40);
      path_up(1);
      wait_idle_mesh();
      wait_completions(5000);
      wait_cycles(40);
      mesh_regions = fresh;
      mesh_order_next = 0;
      path_down(0);
      while ((cycle - sync_cycle) % 2 != parity) @(tick);
      mesh_on = 1'b1;
      wait_cycles(40);
      reg_write(OFFSET_LOG_CMD, 32'h1);
      wait_sweep();
      model.log_cleared(axi_write_accepted);
      wait_cycles(40);
      path_up(0);
      mesh_regions = '{204};
      wait_cycles(300);
      reg_write(OFFSET_CTRL, 32'h1);
      resync_converge(20000);
      reg_write(OFFSET_CTRL, 32'h0);
    end
    mesh_in_order = 1'b0;

    // both paths lost: each line completes once its region is marked
    mesh_regions = '{80, 81};
    path_down(0);
    wait_cycles(40);
    path_down(1);
    start = model.completed;
    wait_cycles(800);
    if (model.completed < start + 200) fail("writes stopped completing with both paths lost");
    path_up(0);
    path_up(1);
    mesh_regions = '{210, 211};
    wait_cycles(800);
    reg_write(OFFSET_CTRL, 32'h1);
    resync_converge(20000);

    // both paths lost with backlogs in one log word while a clear of that word is in flight
    // The copy's done goes out 0, 8 or 16 cycles before the losses in the first three turns and as
    // long after them in the last three. Odd turns also write the copied region.
    for (int turn = 0; turn < 6; turn++) begin
      cleared = region_at(5, 60 + turn, 0);
      backlog = '{region_at(5, 60 + turn, 1), region_at(5, 60 + turn, 2)};
      if (turn % 2) backlog.push_back(cleared);
      reg_write(OFFSET_CTRL, 32'h0);
      mark_regions(1, '{cleared}, 40);
      path_up(1);
      mesh_regions = '{212};
      copy_hold = 1'b1;
      reg_write(OFFSET_CTRL, 32'h1);
      wait_held(cleared);
      mesh_in_order = 1'b1;
      mesh_order_next = 0;
      mesh_regions = backlog;
      remotes[0].ack_hold = 1'b1;
      remotes[1].ack_hold = 1'b1;
      wait_cycles(24);
      if (turn < 3) begin
        copy_hold = 1'b0;
        release_copies();
        wait_cycles(8 * turn);
      end
      sb_queue[0].push_back({CODE_PATH_DOWN, 28'($urandom)});
      sb_queue[1].push_back({CODE_PATH_DOWN, 28'($urandom)});
      if (turn >= 3) begin
        wait_cycles(8 * (turn - 3));
        copy_hold = 1'b0;
        release_copies();
      end
      wait_state(0, STATE_DOWN, "did not go down");
      wait_state(1, STATE_DOWN, "did not go down");
      start = model.completed;
      wait_cycles(600);
      if (model.completed < start + 100)
        fail("writes stopped completing with both paths lost during a clear of their word");
      mesh_in_order = 1'b0;
      path_up(0);
      path_up(1);
      mesh_regions = '{213};
      wait_cycles(300);
      resync_converge(20000);
    end
    drain_and_pass();
  endtask

  // Every held copy gets one write and then its done, so the write retires while its entry waits.
  // The order turns with each batch, which moves every entry's done across the head positions, and
  // the writes fill consecutive tracker entries for more than a ring.
  task automatic write_into_copies(int first_word, int bit_index);
    int supply [$];
    bit in_supply [int];
    bit written [int];
    int batch [$];
    int count;
    int turn;
    int region;
    for (int i = 0; i < DEPTH + RESYNC_TABLE; i++) begin
      supply.push_back(((first_word + i) << 6) | bit_index);
      in_supply[supply[i]] = 1'b1;
    end
    reg_write(OFFSET_CTRL, 32'h0);
    mesh_in_order = 1'b1;
    mesh_order_next = 0;
    mesh_on = 1'b1;
    mark_regions(1, supply, supply.size() + 20);
    mesh_in_order = 1'b0;
    path_up(1);
    wait_idle_mesh();
    wait_completions(5000);
    remotes[0].ack_delay = 40;
    remotes[1].ack_delay = 40;
    copy_hold = 1'b1;
    reg_write(OFFSET_CTRL, 32'h1);
    count = 0;
    turn = 0;
    while (count < supply.size()) begin
      take_held(batch);
      if (batch.size() == 0) fail($sformatf("%0d of %0d dirty regions were offered", count, supply.size()));
      for (int i = 0; i < batch.size(); i++) begin
        region = batch[(i + turn) % batch.size()];
        if (!written.exists(region)) begin
          written[region] = 1'b1;
          if (in_supply.exists(region)) count++;
          send_lines('{region}, 1);
          wait_cycles(8);
        end
        send_done(region);
        wait_cycles(2);
      end
      turn++;
    end
    copy_hold = 1'b0;
    release_copies();
    remotes[0].ack_delay = 4;
    remotes[1].ack_delay = 4;
    resync_converge(30000);
  endtask

  task automatic run_resync();
    logic [31:0] data;
    longint      start;
    int          kept;
    int          in_flight [$];
    int          full_words [$];
    int          copied [$];
    int          marked [$];
    in_flight = '{region_at(0, 64, 20), region_at(1, 65, 21), region_at(2, 66, 22), region_at(3, 67, 23),
                  region_at(4, 68, 24), region_at(5, 69, 25), region_at(6, 70, 26), region_at(7, 71, 27)};
    mesh_regions = '{5, 6};
    mesh_on = 1'b1;
    wait_cycles(300);

    // more dirty regions than table entries, with back-pressure and random copy times
    mark_regions(1, '{region_at(0, 1, 1), region_at(1, 2, 2), region_at(2, 3, 3), region_at(3, 4, 4),
                      region_at(4, 5, 5), region_at(5, 6, 6), region_at(6, 7, 7), region_at(7, 8, 8),
                      region_at(5, 200, 9), region_at(7, 255, 10), region_at(6, 128, 11), region_at(4, 64, 12)}, 500);
    path_up(1);
    mesh_regions = '{220};
    rgn_percent = 60;
    copy_delay = 30;
    reg_write(OFFSET_CTRL, 32'h1);
    resync_converge(30000);
    rgn_percent = 100;

    // a write during the copy keeps the region dirty
    copy_hold = 1'b1;
    reg_write(OFFSET_CTRL, 32'h0);
    mark_regions(1, '{region_at(5, 85, 5)}, 40);
    path_up(1);
    mesh_regions = '{221};
    reg_write(OFFSET_CTRL, 32'h1);
    wait_held(region_at(5, 85, 5));
    mesh_regions = '{region_at(5, 85, 5)};
    wait_cycles(200);
    mesh_regions = '{221};
    wait_cycles(20);
    copy_hold = 1'b0;
    release_copies();
    resync_converge(20000);

    // a path lost during the copy marks the region again
    copy_hold = 1'b1;
    reg_write(OFFSET_CTRL, 32'h0);
    mark_regions(1, '{region_at(3, 195, 9)}, 40);
    path_up(1);
    mesh_regions = '{222};
    reg_write(OFFSET_CTRL, 32'h1);
    wait_held(region_at(3, 195, 9));
    mark_regions(1, '{region_at(3, 195, 9)}, 60);
    mesh_regions = '{223};
    wait_cycles(600);
    copy_hold = 1'b0;
    release_copies();
    wait_cycles(100);
    path_up(1);
    mesh_regions = '{224};
    resync_converge(20000);

    // resync off holds the walker
    reg_write(OFFSET_CTRL, 32'h0);
    mark_regions(1, '{region_at(7, 127, 1)}, 40);
    path_up(1);
    mesh_regions = '{225};
    wait_cycles(1200);
    reg_write(OFFSET_CTRL, 32'h1);
    resync_converge(20000);

    // writes still in flight when their copies complete, in every table entry
    copy_hold = 1'b1;
    reg_write(OFFSET_CTRL, 32'h0);
    mark_regions(1, in_flight, 200);
    path_up(1);
    mesh_regions = '{226};
    remotes[0].ack_delay = round_trip_cycles();
    remotes[1].ack_delay = round_trip_cycles();
    reg_write(OFFSET_CTRL, 32'h1);
    foreach (in_flight[i]) wait_held(in_flight[i]);
    mesh_regions = in_flight;
    wait_cycles(150);
    mesh_regions = '{227};
    wait_cycles(10);
    copy_hold = 1'b0;
    release_copies();
    resync_converge(30000);

    // a single write that retires after its copy completes, with the head at 7 modulo 8 at the done
    copy_hold = 1'b1;
    reg_write(OFFSET_CTRL, 32'h0);
    remotes[0].ack_delay = 4;
    remotes[1].ack_delay = 4;
    mark_regions(1, '{region_at(2, 51, 7)}, 20);
    path_up(1);
    mesh_regions = '{228};
    wait_idle_mesh();
    mesh_budget = int'((6 - model.head % 8 + 8) % 8);
    mesh_on = 1'b1;
    while (mesh_budget != 0 || mesh_beat != 0 || mesh_wr_valid) @(tick);
    wait_completions(5000);
    remotes[0].ack_delay = 6000;
    remotes[1].ack_delay = 6000;
    mesh_regions = '{region_at(2, 51, 7)};
    mesh_budget = 1;
    while (mesh_budget != 0 || mesh_beat != 0 || mesh_wr_valid) @(tick);
    reg_write(OFFSET_CTRL, 32'h1);
    wait_held(region_at(2, 51, 7));
    wait_cycles(12);
    copy_hold = 1'b0;
    kept = held_regions.size();
    release_copies();
    remotes[0].ack_delay = 4;
    remotes[1].ack_delay = 4;
    wait_cycles(100);
    if (model.completed < model.head)
      reg_expect(OFFSET_STATUS, 32'h0000_0F00, kept << 8, "copy entries kept until the writes before their dones retire");
    mesh_budget = -1;
    mesh_regions = '{229};
    resync_converge(30000);

    // every bit of a log word, in a bank of each row, through every table entry
    reg_write(OFFSET_CTRL, 32'h0);
    full_words.delete();
    for (int b = 0; b < 64; b++) begin
      full_words.push_back(region_at(1, 77, b));
      full_words.push_back(region_at(6, 141, b));
    end
    mesh_in_order = 1'b1;
    mesh_order_next = 0;
    mesh_on = 1'b1;
    mark_regions(1, full_words, 2 * full_words.size());
    mesh_in_order = 1'b0;
    path_up(1);
    mesh_regions = '{231};
    rgn_percent = 70;
    copy_delay = 20;
    reg_write(OFFSET_CTRL, 32'h1);
    resync_converge(30000);
    rgn_percent = 100;
    copy_delay = 40;

    // writes into held copies, through every table entry and every tracker entry
    write_into_copies(1024, 0);
    write_into_copies(1300, 63);

    // a path lost while eight copies are held, its marks sharing their banks and words with the clears
    reg_write(OFFSET_CTRL, 32'h0);
    copied.delete();
    for (int b = 0; b < 8; b++) copied.push_back(region_at(b, 90, 9));
    mesh_on = 1'b1;
    mark_regions(1, copied, 60);
    path_up(1);
    mesh_regions = '{232};
    copy_hold = 1'b1;
    reg_write(OFFSET_CTRL, 32'h1);
    foreach (copied[i]) wait_held(copied[i]);
    marked.delete();
    for (int b = 0; b < 8; b++) marked.push_back(region_at(b, 90, 10 + b));
    for (int b = 0; b < 8; b++) marked.push_back(region_at(b, 100, 20 + b));
    mesh_in_order = 1'b1;
    mesh_order_next = 0;
    mesh_regions = marked;
    path_down(1);
    wait_cycles(30);
    copy_hold = 1'b0;
    release_copies();
    wait_cycles(200);
    mesh_in_order = 1'b0;
    path_up(1);
    mesh_regions = '{233};
    wait_cycles(300);
    resync_converge(30000);

    // writes into a region held at the offer retire before the copy engine takes it
    reg_write(OFFSET_CTRL, 32'h0);
    mark_regions(1, '{region_at(4, 150, 30)}, 40);
    path_up(1);
    mesh_regions = '{234};
    rgn_percent = 0;
    reg_write(OFFSET_CTRL, 32'h1);
    start = cycle;
    while (mesh_rgn_valid !== 1'b1 || mesh_rgn_number !== 17'(region_at(4, 150, 30))) begin
      @(tick);
      if (cycle - start > 6000) fail("the marked region was never offered");
    end
    send_lines('{region_at(4, 150, 30)}, 4);
    wait_completions(5000);
    wait_cycles(20);
    if (mesh_rgn_valid !== 1'b1) fail("the offered region was withdrawn before it was taken");
    mesh_regions = '{234};
    mesh_on = 1'b1;
    rgn_percent = 100;
    resync_converge(20000);

    // a done for a region outside the table
    extra_done = 555;
    error_expected[BIT_RGN_DONE] = 1'b1;
    wait_cycles(20);
    reg_read(OFFSET_ERROR, data);
    if (!data[BIT_RGN_DONE]) fail("a done for a region outside the table set no error");
    drain_and_pass();
  endtask

  task automatic run_path_up();
    longint start;
    int     count;
    mesh_regions = '{30, 31};
    mesh_percent = 80;
    cpl_percent = 70;
    remotes[0].ready_percent = 80;
    remotes[1].ready_percent = 80;
    mesh_on = 1'b1;
    wait_cycles(400);

    // B comes up while A runs, and again after a loss; then A does the same
    path_up(1);
    wait_cycles(400);
    path_down(1);
    wait_cycles(200);
    path_up(1);
    wait_cycles(300);
    path_down(0);
    wait_cycles(200);
    path_up(0);
    wait_cycles(300);

    // a loss while the path waits to come up
    wait_idle_mesh();
    wait_completions(5000);
    path_down(1);
    sb_queue[1].push_back({CODE_PATH_UP, 28'($urandom)});
    send_message(1, CODE_PATH_DOWN);
    wait_state(1, STATE_DOWN, "did not go down from UP_WAIT");
    mesh_on = 1'b1;
    start = model.head;
    wait_cycles(300);
    if (model.head < start + 50) fail("writes stalled after a loss during UP_WAIT");
    path_up(1);
    wait_cycles(300);

    // a retrain that starts while the path waits to go live and ends after it went live
    path_down(1);
    wait_cycles(100);
    count = sb_count[1];
    sb_queue[1].push_back({CODE_PATH_UP, 28'($urandom)});
    sb_queue[1].push_back({CODE_RETRAIN_START, 28'($urandom)});
    while (sb_count[1] == count) @(tick);
    remotes[1].link_errors();
    start = cycle;
    while (sb_count[1] == count + 1) begin
      @(tick);
      if (cycle - start > 12) fail("path B retrain message not taken while the path waits to go live");
    end
    path_live(1);
    wait_cycles(200);
    if (remotes[1].expected != 0) fail("path B remote took a flit while its link retrains");
    wait_idle_mesh();
    wait_cycles(60);
    send_message(1, CODE_RETRAIN_DONE);
    wait_completions(3000);
    if (model.base[1] + remotes[1].expected != model.head)
      fail($sformatf("path B delivered %0d of %0d lines after the retrain", remotes[1].expected,
                     model.head - model.base[1]));
    mesh_on = 1'b1;
    wait_cycles(300);

    path_up_rate_sweep();

    mesh_regions = '{230};
    mesh_percent = 100;
    wait_cycles(800);
    reg_write(OFFSET_CTRL, 32'h1);
    resync_converge(20000);
    drain_and_pass();
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [1:0]  resp;
    longint      start;
    longint      taken;
    int          guard;
    mesh_regions = '{40, 41};
    mesh_on = 1'b1;
    wait_cycles(300);

    // div4 reset alone keeps the path state and the traffic
    taken = flits_taken[0] + flits_taken[1];
    reset_drive[DIV4] = 1'b0;
    wait_cycles(48);
    if (flits_taken[0] + flits_taken[1] < taken + 20) fail("traffic stopped during a div4 reset");
    reset_drive[DIV4] = 1'b1;
    wait_cycles(100);
    wait_state(0, STATE_LIVE, "lost its state in a div4 reset");
    wait_state(1, STATE_LIVE, "lost its state in a div4 reset");

    // a path-down message offered during a div4 reset is taken once it ends
    remotes[0].ack_hold = 1'b1;
    wait_cycles(24);
    reset_drive[DIV4] = 1'b0;
    wait_cycles(24);
    start = sb_count[0];
    sb_queue[0].push_back({CODE_PATH_DOWN, 28'($urandom)});
    wait_cycles(40);
    if (sb_count[0] != start) fail("a sideband message was taken during a div4 reset");
    reset_drive[DIV4] = 1'b1;
    start = cycle;
    guard = 0;
    while (sb_busy[0] || sb_queue[0].size() > 0) begin
      @(tick);
      if (cycle > nth_edge(DIV4, reset_rise[DIV4], RESET_RELEASE_MAX + 3))
        fail("a sideband message offered during a div4 reset was not taken promptly after it");
    end
    wait_state(0, STATE_DOWN, "did not go down after a div4 reset");
    path_up(0);
    wait_cycles(200);

    // a message taken just before a div4 reset still reaches the path state
    remotes[1].ack_hold = 1'b1;
    wait_cycles(24);
    start = sb_count[1];
    sb_queue[1].push_back({CODE_PATH_DOWN, 28'($urandom)});
    while (sb_count[1] == start) @(tick);
    reset_drive[DIV4] = 1'b0;
    wait_cycles(40);
    reset_drive[DIV4] = 1'b1;
    wait_state(1, STATE_DOWN, "lost a message taken before a div4 reset");
    path_up(1);
    wait_cycles(200);

    // a message offered as the div4 reset pin falls
    for (int p = 0; p < 2; p++) begin
      remotes[p].ack_hold = 1'b1;
      wait_cycles(24);
      sb_queue[p].push_back({CODE_PATH_DOWN, 28'($urandom)});
      while (!sb_busy[p]) @(tick);
      reset_drive[DIV4] = 1'b0;
      wait_cycles(40);
      reset_drive[DIV4] = 1'b1;
      while (sb_busy[p]) @(tick);
      wait_state(p, STATE_DOWN, "lost a message offered as a div4 reset began");
      path_up(p);
      wait_cycles(200);
    end
    wait_cycles(100);

    // div2 reset alone: flit ports idle, configuration kept, reissue after it
    reg_write(OFFSET_WINDOW_BASE, 32'h0000_02AB);
    wait_cycles(100);
    reset_drive[DIV2] = 1'b0;
    wait_cycles(14);
    fork
      begin
        axi_read(OFFSET_WINDOW_BASE, data, resp);
      end
      begin
        wait_cycles(24);
        reset_drive[DIV2] = 1'b1;
      end
    join
    if (resp !== RESP_OKAY || data[21:0] !== 22'h2AB)
      fail($sformatf("WINDOW_BASE reads %08h (%b) after a div2 reset", data, resp));
    if (axi_read_taken > nth_edge(DIV2, reset_rise[DIV2], RESET_RELEASE_MAX + 3))
      fail("AXI4-Lite read was not taken promptly after a div2 reset");
    wait_cycles(400);

    // div2 reset with the last acknowledges in flight and no traffic after it
    for (int p = 0; p < 2; p++) remotes[p].ack_delay = 40;
    wait_idle_mesh();
    guard = 0;
    while (model.base[0] + remotes[0].expected < model.head || model.base[1] + remotes[1].expected < model.head) begin
      @(tick);
      if (++guard > 2000) fail("the last lines never reached both remotes");
    end
    if (!remotes[0].acks_pending() || !remotes[1].acks_pending())
      fail("no acknowledge in flight at the div2 reset");
    reset_drive[DIV2] = 1'b0;
    wait_cycles(24);
    reset_drive[DIV2] = 1'b1;
    wait_completions(3000);
    reg_read(OFFSET_ERROR, data);
    if (data[BIT_ACK_RANGE_A] || data[BIT_ACK_RANGE_B])
      fail($sformatf("ERROR reads %08h after the repeats that follow a div2 reset", data));
    for (int p = 0; p < 2; p++) remotes[p].ack_delay = 4;
    mesh_on = 1'b1;
    wait_cycles(300);

    // core reset alone, with acknowledges of the old numbering still arriving after it
    remotes[0].ack_delay = round_trip_cycles();
    wait_cycles(700);
    reset_drive[CORE] = 1'b0;
    wait_cycles(12);
    extra_done = 41;
    fork
      begin
        axi_read(OFFSET_ID, data, resp);
      end
      begin
        wait_cycles(20);
        reset_drive[CORE] = 1'b1;
        wait_cycles(1);
        model.core_reset(cycle);
        mesh_restart = 1'b1;
        mesh_window = '0;
        resync_enabled = 1'b0;
        for (int p = 0; p < 2; p++) begin
          remotes[p].stale = 1'b1;
          remotes[p].ack_hold = 1'b0;
          down_message[p] = -1;
        end
      end
    join
    if (resp !== RESP_OKAY || data !== ID_RESET) fail($sformatf("ID reads %08h (%b) after a core reset", data, resp));
    start = cycle;
    while (model.head == 0) begin
      @(tick);
      if (cycle - start > SWEEP_CYCLES + 40) fail("no write taken after the core reset and its sweep");
    end
    reg_expect(OFFSET_STATUS, 32'h0000_000F, 32'h0, "both paths down after a core reset");
    while (remotes[0].acks_pending()) @(tick);
    wait_cycles(20);
    reg_expect(OFFSET_PATH_A, 32'h0000_FFFF, 32'h0, "stale acknowledges after a core reset");
    reg_expect(OFFSET_PATH_B, 32'h0000_FFFF, 32'h0, "stale acknowledges after a core reset");
    reg_read(OFFSET_ERROR, data);
    if (data[BIT_RGN_DONE]) fail("a done during a core reset was not dropped");
    remotes[0].ack_delay = 4;
    path_up(0);
    path_up(1);
    wait_cycles(300);

    // the log is all ones after a core reset
    copy_hold = 1'b1;
    reg_write(OFFSET_CTRL, 32'h1);
    wait_cycles(400);
    if (held_regions.size() != RESYNC_TABLE)
      fail($sformatf("%0d regions streamed from the swept log, expected %0d", held_regions.size(), RESYNC_TABLE));
    reg_expect(OFFSET_STATUS, 32'h0000_0F00, 32'(RESYNC_TABLE) << 8, "resync table full");
    reg_write(OFFSET_LOG_CMD, 32'h1);
    wait_sweep();
    model.log_cleared(axi_write_accepted);
    copy_hold = 1'b0;
    release_copies();
    resync_converge(20000);
    drain_and_pass();
  endtask

  // A message taken at the div4 edge just after the core reset pin falls is lost with the path state,
  // so both paths stay down until a path-up message sent after the reset.
  task automatic run_reset_message();
    logic [31:0] status;
    longint      start;
    mesh_regions = '{42, 43};
    mesh_on = 1'b1;
    for (int p = 0; p < 2; p++) begin
      wait_cycles(300);
      while (!div4_at(cycle)) @(tick);
      sb_queue[p].push_back({CODE_PATH_UP, 28'($urandom)});
      wait_cycles(4);
      reset_drive[CORE] = 1'b0;
      wait_cycles(20);
      if (sb_busy[p]) fail($sformatf("path %s sideband message not taken as the core reset began", p ? "B" : "A"));
      reset_drive[CORE] = 1'b1;
      wait_cycles(1);
      model.core_reset(cycle);
      mesh_restart = 1'b1;
      mesh_window = '0;
      resync_enabled = 1'b0;
      for (int q = 0; q < 2; q++) begin
        remotes[q].stale = 1'b1;
        remotes[q].ack_hold = 1'b0;
        down_message[q] = -1;
      end
      start = cycle;
      while (model.head == 0) begin
        @(tick);
        if (cycle - start > SWEEP_CYCLES + 40) fail("no write taken after the core reset and its sweep");
      end
      for (int i = 0; i < 8; i++) begin
        reg_read(OFFSET_STATUS, status);
        if (status[3:0] !== 4'h0)
          fail($sformatf("path %s left DOWN after a core reset on a message taken before it: STATUS %08h",
                         p ? "B" : "A", status));
        wait_cycles(20);
      end
      path_up(0);
      path_up(1);
    end
    reset_sideband_sweep();
    drain_and_pass();
  endtask

  // The core reset starts in each div4 phase while both sideband ports are offered messages, and ends in
  // each phase with a PATH_UP offered, which is taken at the first or second div4 edge after the release and
  // brings its path up.
  task automatic reset_sideband_sweep();
    longint acts;
    longint release_edge;
    longint start;
    int     count [2];
    mesh_regions = '{46, 47};
    mesh_on = 1'b1;
    for (int phase = 0; phase < 8; phase++) begin
      wait_cycles(300);

      // start, at each offset to the last message taken, which leaves the port busy for a div4 cycle
      for (int p = 0; p < 2; p++) begin
        remotes[p].ack_hold = 1'b1;
        repeat (12) sb_queue[p].push_back({CODE_PATH_UP, 28'($urandom)});
      end
      wait_cycles(24);
      count[0] = sb_count[0];
      while (sb_count[0] == count[0]) @(tick);
      start = cycle - 1;
      while (cycle != start + 1 + phase) @(tick);
      reset_drive[CORE] = 1'b0;
      @(tick);
      acts = core_reset_edge(reset_fall[CORE]);
      for (int p = 0; p < 2; p++) count[p] = sb_count[p];
      repeat (24) begin
        @(tick);
        for (int p = 0; p < 2; p++) begin
          if (sb_count[p] != count[p] && cycle - 1 > acts)
            fail($sformatf("path %s sideband message taken at %0d, after the core reset acted at %0d",
                           p ? "B" : "A", cycle - 1, acts));
          count[p] = sb_count[p];
        end
      end
      for (int p = 0; p < 2; p++) begin
        sb_queue[p].delete();
        sb_busy[p] = 1'b0;
      end
      wait_cycles(4);

      // end, with the last reset edge in this phase
      while ((cycle + 3 - sync_cycle) % 4 != (phase + 1) % 4) @(tick);
      reset_drive[CORE] = 1'b1;
      @(tick);
      release_edge = reset_rise[CORE] + 3;
      model.core_reset(cycle);
      mesh_restart = 1'b1;
      mesh_window = '0;
      resync_enabled = 1'b0;
      for (int p = 0; p < 2; p++) begin
        remotes[p].stale = 1'b1;
        down_message[p] = -1;
        count[p] = sb_count[p];
        sb_queue[p].push_back({CODE_PATH_UP, 28'($urandom)});
      end
      start = cycle;
      while (sb_count[0] == count[0] || sb_count[1] == count[1]) begin
        @(tick);
        for (int p = 0; p < 2; p++)
          if (sb_count[p] == count[p] && cycle - 1 >= nth_edge(DIV4, release_edge + 1, 2))
            fail($sformatf("path %s PATH_UP not taken by the second div4 edge after the core reset ended at %0d",
                           p ? "B" : "A", release_edge));
      end
      path_live(0);
      path_live(1);
    end
  endtask

  // A path comes up while full-rate writes run on the other, with its PATH_UP taken at each offset to the
  // lines in the ingress. Every line reaches both path pins within the ingress-to-flit limit.
  task automatic path_up_rate_sweep();
    // Start from an empty block, so that no line queued behind the throttled remotes of the
    // earlier steps counts in the measurement.
    wait_idle_mesh();
    wait_completions(5000);
    mesh_regions = '{34, 35};
    mesh_percent = 100;
    cpl_percent = 100;
    remotes[0].ready_percent = 100;
    remotes[1].ready_percent = 100;
    mesh_on = 1'b1;
    ingress_measure = 1'b1;
    wait_cycles(300);
    for (int turn = 0; turn < 12; turn++) begin
      path_down(1);
      wait_cycles(100 + turn);
      path_up(1);
      wait_cycles(200);
    end
    ingress_measure = 1'b0;
    $display("FIGURE ingress_to_flit_cycles %0d", ingress_worst);
    if (ingress_worst > LIMIT_INGRESS)
      fail($sformatf("a line took %0d cycles from its first beat to the flit pins while a path came up",
                     ingress_worst));
  endtask

  // Path B is lost at each offset to a LOG_CLEAR write, so its first marks meet the clear in every cycle
  // around it. A mark is requested when the PATH_DOWN is taken, or for a later line when its last beat is
  // accepted, and one requested after the write takes effect survives the clear.
  task automatic clear_marks_sweep();
    int     regions [$];
    int     region;
    longint clear_at;
    longint loss;
    longint first;
    int     guard;
    mesh_regions = '{237};
    mesh_on = 1'b1;
    wait_cycles(300);
    for (int turn = 0; turn < 20; turn++) begin
      regions.delete();
      for (int i = 0; i < 40; i++) regions.push_back(region_at(i % 8, 110 + turn, i / 8));
      mesh_in_order = 1'b1;
      mesh_order_next = 0;
      mesh_regions = regions;
      remotes[1].ack_hold = 1'b1;
      wait_cycles(24);
      fork
        sb_queue[1].push_back({CODE_PATH_DOWN, 28'($urandom)});
        begin
          wait_cycles(turn);
          reg_write(OFFSET_LOG_CMD, 32'h1);
        end
      join
      clear_at = axi_write_accepted;
      wait_sweep();
      model.log_cleared(clear_at);
      wait_state(1, STATE_DOWN, "did not go down");
      loss = model.state_cycle[1];
      first = model.loss_from[1];
      if (trace_pins) $display("TRACE clear at %0d, loss at %0d, lines %0d to %0d", clear_at, loss, first, model.head);
      mesh_in_order = 1'b0;
      mesh_regions = '{49};
      path_up(1);
      mesh_regions = '{238 + turn};
      reg_write(OFFSET_CTRL, 32'h1);
      for (longint n = first; n < model.base[1]; n++) begin
        if (loss <= clear_at && model.line_accept[n] <= clear_at) continue;
        region = model.line_region[n];
        guard = 0;
        while (!model.stream_cycle.exists(region) || model.stream_cycle[region] <= clear_at) begin
          @(tick);
          if (++guard > 20000)
            fail($sformatf("region %0d of line %0d, marked after the clear at %0d (loss at %0d), was not streamed",
                           region, n, clear_at, loss));
        end
      end
      resync_converge(20000);
      reg_write(OFFSET_CTRL, 32'h0);
    end
  endtask

  task automatic run_wrap();
    longint start;
    mesh_regions = '{50, 51};
    mesh_on = 1'b1;
    wait_cycles(100);
    path_down(1);
    start = model.head;
    while (model.head < start + 300) @(tick);
    path_up(1);
    while (model.head < 65536 + model.base[1] + 400) @(tick);
    drain_and_pass();
  endtask

  logic [31:0] written_values [4] = '{32'h003F_FFFF, 32'h0015_5555, 32'h002A_AAAA, 32'hFFFF_FFFF};
  logic [7:0]  unmapped [4] = '{8'h28, 8'h2C, 8'h80, 8'hFC};

  task automatic run_registers();
    logic [31:0] data;
    logic [1:0]  resp;
    longint      start;
    logic [31:0] written;

    // reset values
    wait_sweep();
    reg_expect(OFFSET_ID,          32'hFFFF_FFFF, ID_RESET, "ID");
    reg_expect(OFFSET_CTRL,        CTRL_MASK, 32'h0, "CTRL reset");
    reg_expect(OFFSET_WINDOW_BASE, WINDOW_BASE_MASK, 32'h0, "WINDOW_BASE reset");
    reg_expect(OFFSET_LOG_CMD,     32'h1, 32'h0, "LOG_CMD reset");
    reg_expect(OFFSET_STATUS,      32'h0000_0F1F, 32'h0, "STATUS reset");
    reg_expect(OFFSET_OCCUPANCY,   32'h1FF, 32'h0, "OCCUPANCY reset");
    reg_expect(OFFSET_PATH_A,      32'hFFFF_FFFF, 32'h0, "PATH_A reset");
    reg_expect(OFFSET_PATH_B,      32'hFFFF_FFFF, 32'h0, "PATH_B reset");
    reg_expect(OFFSET_ERROR,       ERROR_MASK, 32'h0, "ERROR reset");
    reg_expect(OFFSET_STREAMED,    32'hFFFF_FFFF, 32'h0, "STREAMED reset");

    // read and write
    reg_write(OFFSET_CTRL, 32'h1);
    reg_expect(OFFSET_CTRL, CTRL_MASK, 32'h1, "CTRL");
    reg_write(OFFSET_CTRL, 32'h0);
    reg_expect(OFFSET_CTRL, CTRL_MASK, 32'h0, "CTRL");
    resync_enabled = 1'b0;
    foreach (written_values[i]) begin
      written = written_values[i];
      reg_write(OFFSET_WINDOW_BASE, written);
      reg_expect(OFFSET_WINDOW_BASE, WINDOW_BASE_MASK, written, "WINDOW_BASE");
    end
    axi_write(OFFSET_CTRL, 32'h1, resp, 3, 0);
    if (resp !== RESP_OKAY) fail("write with its data first answered with an error");
    reg_expect(OFFSET_CTRL, CTRL_MASK, 32'h1, "CTRL written data first");
    axi_write(OFFSET_CTRL, 32'h0, resp, 0, 3);
    if (resp !== RESP_OKAY) fail("write with its address first answered with an error");
    reg_expect(OFFSET_CTRL, CTRL_MASK, 32'h0, "CTRL written address first");
    reg_write(OFFSET_WINDOW_BASE, 32'h0);

    // read-only registers ignore writes
    axi_write(OFFSET_ID, 32'h0, resp);
    axi_write(OFFSET_OCCUPANCY, 32'hFFFF_FFFF, resp);
    axi_write(OFFSET_PATH_A, 32'hFFFF_FFFF, resp);
    axi_write(OFFSET_STREAMED, 32'hFFFF_FFFF, resp);
    reg_expect(OFFSET_ID, 32'hFFFF_FFFF, ID_RESET, "ID after a write");
    reg_expect(OFFSET_OCCUPANCY, 32'h1FF, 32'h0, "OCCUPANCY after a write");
    reg_expect(OFFSET_PATH_A, 32'hFFFF_FFFF, 32'h0, "PATH_A after a write");
    reg_expect(OFFSET_STREAMED, 32'hFFFF_FFFF, 32'h0, "STREAMED after a write");

    // unmapped offsets
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], data, resp);
      if (resp !== RESP_SLVERR || data !== 32'h0)
        fail($sformatf("read of unmapped %02h gave %08h, %b", unmapped[i], data, resp));
      axi_write(unmapped[i], 32'hFFFF_FFFF, resp);
      if (resp !== RESP_SLVERR) fail($sformatf("write to unmapped %02h answered %b", unmapped[i], resp));
    end
    reg_expect(OFFSET_CTRL, CTRL_MASK, 32'h0, "CTRL after unmapped writes");
    reg_expect(OFFSET_WINDOW_BASE, WINDOW_BASE_MASK, 32'h0, "WINDOW_BASE after unmapped writes");

    // a read and a write at once
    fork
      reg_write(OFFSET_WINDOW_BASE, 32'h0000_0100);
      reg_expect(OFFSET_ID, 32'hFFFF_FFFF, ID_RESET, "ID beside a write");
    join
    reg_expect(OFFSET_WINDOW_BASE, WINDOW_BASE_MASK, 32'h100, "WINDOW_BASE beside a read");
    mesh_window = 22'h100;

    // log clear command
    start = cycle;
    reg_write(OFFSET_LOG_CMD, 32'h1);
    reg_expect(OFFSET_LOG_CMD, 32'h1, 32'h1, "LOG_CMD busy");
    reg_expect(OFFSET_STATUS, 32'h10, 32'h10, "STATUS sweep busy");
    wait_sweep();
    if (cycle - start < SWEEP_CYCLES) fail($sformatf("log clear ended after %0d cycles", cycle - start));
    model.log_cleared(axi_write_accepted);

    // traffic
    path_up(0);
    path_up(1);
    mesh_regions = '{7, 8};
    mesh_on = 1'b1;
    wait_cycles(300);
    reg_read(OFFSET_OCCUPANCY, data);
    if (data[8:0] > DEPTH || data[8:0] == 0) fail($sformatf("occupancy %0d during traffic", data[8:0]));

    // error bits
    mesh_swap_last = 1'b1;
    error_expected[BIT_FRAMING] = 1'b1;
    sb_queue[0].push_back({4'h7, 28'($urandom)});
    sb_queue[1].push_back({4'h0, 28'($urandom)});
    error_expected[BIT_SB_CODE_A] = 1'b1;
    error_expected[BIT_SB_CODE_B] = 1'b1;
    wait_cycles(40);
    forced_ack[0] = int'(16'(remotes[0].expected + 1000));
    forced_ack[1] = int'(16'(remotes[1].expected + 3000));
    error_expected[BIT_ACK_RANGE_A] = 1'b1;
    error_expected[BIT_ACK_RANGE_B] = 1'b1;
    extra_done = 999;
    error_expected[BIT_RGN_DONE] = 1'b1;
    wait_cycles(40);
    wait_state(0, STATE_LIVE, "left LIVE on an unknown code");
    wait_state(1, STATE_LIVE, "left LIVE on an unknown code");
    reg_expect(OFFSET_ERROR, ERROR_MASK, ERROR_MASK, "every error bit");
    reg_write(OFFSET_ERROR, 32'h1);
    reg_expect(OFFSET_ERROR, ERROR_MASK, ERROR_MASK & ~32'h1, "ERROR after clearing FRAMING");
    reg_write(OFFSET_ERROR, 32'h0);
    reg_expect(OFFSET_ERROR, ERROR_MASK, ERROR_MASK & ~32'h1, "ERROR after writing zero");
    reg_write(OFFSET_ERROR, 32'h3E);
    reg_expect(OFFSET_ERROR, ERROR_MASK, 32'h0, "ERROR after clearing all");
    error_expected = '0;

    // an acknowledge of a line written but never loaded for sending
    remotes[1].ready_percent = 0;
    wait_cycles(40);
    forced_ack[1] = int'(16'(flit_data[1][639:624] + 16'd1));
    wait_cycles(20);
    reg_expect(OFFSET_ERROR, ERROR_MASK, 32'h1 << BIT_ACK_RANGE_B, "acknowledge of a line never sent");
    remotes[1].ready_percent = 100;
    reg_write(OFFSET_ERROR, ERROR_MASK);

    // window base written while traffic runs, with path B lost
    mesh_regions = '{60, 61};
    path_down(1);
    wait_cycles(200);
    reg_write(OFFSET_WINDOW_BASE, 32'h0000_0080);
    wait_cycles(200);
    path_up(1);
    mesh_regions = '{250};
    wait_cycles(800);
    reg_write(OFFSET_CTRL, 32'h1);
    resync_converge(20000);

    // a repeat of the last acknowledge is ignored, and one further behind is out of range
    wait_idle_mesh();
    wait_completions(5000);
    wait_cycles(20);
    reg_expect(OFFSET_ERROR, ERROR_MASK, 32'h0, "ERROR before the repeated acknowledges");
    for (int p = 0; p < 2; p++) forced_ack[p] = int'(16'(remotes[p].expected - 1)) & 32'hFFFF;
    wait_cycles(20);
    reg_expect(OFFSET_ERROR, ERROR_MASK, 32'h0, "repeated acknowledges");
    for (int p = 0; p < 2; p++) begin
      forced_ack[p] = int'(16'(remotes[p].expected - (p ? 2 : 2000))) & 32'hFFFF;
      error_expected[p ? BIT_ACK_RANGE_B : BIT_ACK_RANGE_A] = 1'b1;
    end
    wait_cycles(20);
    reg_expect(OFFSET_ERROR, ERROR_MASK, 32'h6, "acknowledges behind the pointer");
    reg_expect(OFFSET_PATH_A, 32'h0000_FFFF, 32'(16'(remotes[0].expected)), "path A pointer after old acknowledges");
    reg_expect(OFFSET_PATH_B, 32'h0000_FFFF, 32'(16'(remotes[1].expected)), "path B pointer after old acknowledges");
    drain_and_pass();
  endtask

  // Path p is lost with a full ring whose every entry holds its own region, all in one log bank.
  // The backlog walk reads an entry per cycle while the bank takes a mark every other cycle, so
  // the walker's queue fills and every region must still be marked from its own entry.
  task automatic mark_full_ring(int p, int bank);
    int     regions [$];
    longint start;
    int     guard;
    for (int i = 0; i < DEPTH + 40; i++) regions.push_back(region_at(bank, i % 256, (3 * i) % 64));
    reg_write(OFFSET_CTRL, 32'h0);
    wait_idle_mesh();
    wait_completions(5000);
    remotes[p].ack_hold = 1'b1;
    mesh_regions = regions;
    mesh_in_order = 1'b1;
    mesh_order_next = 0;
    mesh_budget = regions.size();
    mesh_on = 1'b1;
    wait_cycles(100);
    guard = 0;
    while (cycle - mesh_last_accept < 60) begin
      @(tick);
      if (++guard > 4000) fail($sformatf("the ring never filled with path %s holding its acknowledges", p ? "B" : "A"));
    end
    if (model.head - model.completed < DEPTH - 8)
      fail($sformatf("%0d lines outstanding before the loss of path %s", model.head - model.completed, p ? "B" : "A"));
    path_down(p);
    start = cycle;
    while (mesh_budget != 0 || mesh_beat != 0 || mesh_wr_valid) begin
      @(tick);
      if (cycle - start > 4000) fail("lines after the loss were not taken");
    end
    mesh_on = 1'b0;
    mesh_budget = -1;
    mesh_in_order = 1'b0;
    wait_completions(5000);
    path_up(p);
    mesh_regions = '{214};
    reg_write(OFFSET_CTRL, 32'h1);
    resync_converge(40000);
    reg_write(OFFSET_CTRL, 32'h0);
  endtask

  // A second done for a region is sent at a sweep of delays after retirement passes the hold
  // point of its first done. Taken before the entry is released, it restarts the wait, so a
  // write allocated before it keeps the region dirty. Only a done that meets the release itself
  // may go with the entry. Every table entry is then tried at the last delay taken in time.
  localparam int DONE_TAKEN = 0;   // the entry waits again
  localparam int DONE_LOST  = 1;   // the entry was released with the done, and no error
  localparam int DONE_LATE  = 2;   // the entry was released before it, and RGN_DONE is set

  task automatic second_done_trial(int entry, int delay, output int outcome);
    int          batch [$];
    int          region;
    longint      done_cycle;
    logic [31:0] status;
    logic [31:0] error;
    int          guard;
    for (int b = 0; b < RESYNC_TABLE; b++) batch.push_back(region_at(b, 110 + entry, (5 + delay) % 64));

    // eight held copies, taken into the table in order
    reg_write(OFFSET_CTRL, 32'h0);
    mesh_in_order = 1'b1;
    mesh_order_next = 0;
    mesh_on = 1'b1;
    mark_regions(1, batch, 40);
    mesh_in_order = 1'b0;
    path_up(1);
    wait_idle_mesh();
    wait_completions(5000);
    reg_expect(OFFSET_STATUS, 32'h0000_0F00, 32'h0, "resync table empty before a second done");
    copy_hold = 1'b1;
    reg_write(OFFSET_CTRL, 32'h1);
    guard = 0;
    while (held_regions.size() < RESYNC_TABLE) begin
      @(tick);
      if (++guard > 8000) fail($sformatf("%0d of %0d regions streamed", held_regions.size(), RESYNC_TABLE));
    end
    region = held_regions[entry];
    held_regions.delete(entry);

    // completions held, so the last of four lines stays short of the hold point
    cpl_percent = 0;
    send_lines('{215}, 4);
    wait_cycles(40);
    send_done(region);
    wait_cycles(10);
    for (int p = 0; p < 2; p++) remotes[p].ack_delay = 400;
    send_lines('{region}, 1);
    wait_cycles(20);
    cpl_percent = 100;
    wait_cycles(delay);
    extra_done = region;
    done_cycle = cycle + 1;
    wait_cycles(30);
    reg_read(OFFSET_STATUS, status);
    reg_read(OFFSET_ERROR, error);
    if (status[11:8] == 4'(RESYNC_TABLE)) begin
      outcome = DONE_TAKEN;
      model.region_done(region, done_cycle);
    end else if (status[11:8] == 4'(RESYNC_TABLE - 1) && error[BIT_RGN_DONE]) begin
      outcome = DONE_LATE;
      reg_write(OFFSET_ERROR, 32'h1 << BIT_RGN_DONE);
    end else if (status[11:8] == 4'(RESYNC_TABLE - 1)) begin
      outcome = DONE_LOST;
    end else begin
      fail($sformatf("STATUS %08h and ERROR %08h after a second done", status, error));
    end

    for (int p = 0; p < 2; p++) remotes[p].ack_delay = 4;
    wait_completions(5000);
    copy_hold = 1'b0;
    release_copies();
    resync_converge(20000);
  endtask

  task automatic second_done_at_release();
    int outcome;
    int first_late;
    int lost;
    int last_taken;
    first_late = -1;
    lost = 0;
    last_taken = -1;
    for (int delay = 0; delay < 24 && first_late < 0; delay++) begin
      second_done_trial(0, delay, outcome);
      if (outcome == DONE_LATE) first_late = delay;
      else if (outcome == DONE_LOST) lost++;
      else if (lost > 0) fail($sformatf("a second done at delay %0d was taken after an earlier one was lost", delay));
      else last_taken = delay;
    end
    if (first_late < 0) fail("every second done was taken, so none met the release");
    if (last_taken < 0) fail("no second done was taken before the release");
    if (lost > 1) fail($sformatf("second dones at %0d delays went with the release of their entry", lost));
    $display("second done taken up to delay %0d, released at %0d", last_taken, first_late);
    for (int entry = 1; entry < RESYNC_TABLE; entry++) begin
      second_done_trial(entry, last_taken, outcome);
      if (outcome != DONE_TAKEN)
        fail($sformatf("a second done before the release of table entry %0d was not taken (outcome %0d)", entry, outcome));
    end
  endtask

  // In shift mode every domain root follows scan_clk. A region offered on the stream stays
  // offered over scan_clk edges with ready low, ignores clk_core, and is taken at the first
  // scan_clk edge with ready high. The block is then reset as after a scan test.
  localparam real SCAN_PERIOD_NS = 10.0;

  task automatic scan_clock_pulse();
    @(tick);
    scan_clk = 1'b1;
    #(SCAN_PERIOD_NS / 2.0);
    scan_clk = 1'b0;
    #(SCAN_PERIOD_NS / 2.0);
  endtask

  task automatic run_shift();
    int           region;
    logic [16:0]  offered;
    int           guard;
    logic [1279:0] flits_before;
    logic         scanned;
    region = region_at(4, 12, 34);
    mesh_regions = '{17, 18};
    mesh_on = 1'b1;
    wait_cycles(200);
    mark_regions(1, '{region}, 20);
    path_up(1);
    mesh_regions = '{19};
    wait_cycles(100);
    wait_idle_mesh();
    wait_completions(5000);
    rgn_percent = 0;
    reg_write(OFFSET_CTRL, 32'h1);
    guard = 0;
    while (mesh_rgn_valid !== 1'b1) begin
      @(tick);
      if (++guard > 6000) fail("no region offered before shift");
    end
    wait_cycles(20);
    offered = mesh_rgn_number;
    if (offered !== 17'(region)) fail($sformatf("region %0d offered, expected %0d", offered, region));

    // enter shift with clk_core and scan_clk low
    checks_on = 1'b0;
    @(tick);
    scan_en = 1'b1;

    // ready low: the offer holds over scan_clk edges. In a scanned netlist
    // the scan flops shift instead, and the idle flit data registers change
    // with the offer; the ports are then unchecked until the reset below.
    flits_before = {pa_flit_data, pb_flit_data};
    scanned = 1'b0;
    for (int i = 0; i < 3; i++) begin
      scan_clock_pulse();
      if ({pa_flit_data, pb_flit_data} !== flits_before) scanned = 1'b1;
      if (!scanned && (mesh_rgn_valid !== 1'b1 || mesh_rgn_number !== offered))
        fail("region offer dropped or changed in shift mode with ready low");
    end

    // ready high: clk_core edges take nothing, the next scan_clk edge takes the region
    rgn_percent = 100;
    wait_cycles(8);
    if (!scanned) begin
      if (mesh_rgn_ready !== 1'b1 || mesh_rgn_valid !== 1'b1)
        fail("region taken on clk_core edges in shift mode");
      scan_clock_pulse();
      if (mesh_rgn_valid !== 1'b0) fail("region not taken at a scan_clk edge in shift mode");
    end

    // leave shift with clk_core and scan_clk low, then reset the block
    @(tick);
    scan_en = 1'b0;
    wait_cycles(4);
    for (int p = 0; p < 2; p++) remotes[p].ack_hold = 1'b0;
    bring_up(1, 1, 1);
    mesh_regions = '{20, 21};
    mesh_on = 1'b1;
    wait_cycles(600);
    drain_and_pass();
  endtask

  // WATCHDOG
  initial begin
    string  name;
    longint limit;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    limit = (name == "wrap") ? 200000 : (name == "loss_regions" || name == "resync") ? 400000 : 80000;
    #1;
    #(real'(limit) * period_ns);
    fail($sformatf("watchdog: the run did not finish in %0d cycles", limit));
  end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test));
    trace_pins = $test$plusargs("trace");
    void'($value$plusargs("release_slack=%d", release_slack));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    model = new();
    remotes[0] = new("path A");
    remotes[1] = new("path B");
    case (test)
      "workload":     begin bring_up(1, 1, 1); run_workload(); end
      "short_rtt":    begin bring_up(1, 1, 1); run_short_rtt(); end
      "path_loss":    begin bring_up(1, 1, 1); run_path_loss(); end
      "retrain":      begin bring_up(1, 1, 1); run_retrain(); end
      "loss_regions": begin
        bring_up(1, 1, 1);
        mark_full_ring(0, 5);
        mark_full_ring(1, 2);
        clear_marks_sweep();
        run_loss_regions();
      end
      "resync":       begin bring_up(1, 1, 1); second_done_at_release(); run_resync(); end
      "path_up":      begin bring_up(1, 0, 1); run_path_up(); end
      "resets":       begin bring_up(1, 1, 1); run_resets(); end
      "wrap":         begin bring_up(1, 1, 1); run_wrap(); end
      "reset_message": begin bring_up(1, 1, 1); run_reset_message(); end
      "registers":    begin bring_up(0, 0, 0); run_registers(); end
      "shift":        begin bring_up(1, 1, 1); run_shift(); end
      default:        fail($sformatf("unknown test %s", test));
    endcase
  end

endmodule
