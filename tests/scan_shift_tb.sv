module scan_shift_tb;

  localparam real SCAN_HALF_NS = 5.0;
  localparam int  CHAINS       = 16;
  localparam int  CHECKED      = 256;   // bits checked at each chain's output

  // PINS
  logic         clk_core = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_div2_n = 1'b1;
  logic         rst_div4_n = 1'b1;
  logic         clk_div_sync = 1'b0;
  logic         scan_en = 1'b1;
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

  task automatic give_up(string reason);
    $display("SCAN SHIFT FAIL %s", reason);
    $fatal(1, reason);
  endtask

  // CHAIN LENGTHS
  // One line a chain, its index and its flop count, from the stitch step.
  int length [CHAINS];
  int longest;

  initial begin
    string path;
    int file;
    int index;
    int count;
    int seen;
    if (!$value$plusargs("chains=%s", path)) begin
      give_up($sformatf("no +chains=FILE"));
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      give_up($sformatf("cannot read %s", path));
    end
    seen = 0;
    longest = 0;
    while ($fscanf(file, "%d %d\n", index, count) == 2) begin
      if (index < 0 || index >= CHAINS || count < 1) begin
        give_up($sformatf("bad line %0d %0d in %s", index, count, path));
      end
      length[index] = count;
      longest = (count > longest) ? count : longest;
      seen++;
    end
    $fclose(file);
    if (seen != CHAINS) begin
      give_up($sformatf("%s lists %0d chains, not %0d", path, seen, CHAINS));
    end
  end

  // SHIFT
  // scan_clk runs with scan_en high and clk_core held low. Each chain takes
  // a pseudo-random stream at its input, and after its length in cycles
  // gives it back at its output, inverted once per flop because SDFH has only
  // QN. The output is sampled just before each rising edge.
  logic [CHAINS-1:0] stream [];
  logic [15:0]       lfsr;
  int                errors [CHAINS];
  int                checked [CHAINS];
  int                failed;

  initial begin
    #1;
    stream = new[longest + CHECKED];
    lfsr = 16'hACE1;
    foreach (stream[cycle]) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        stream[cycle][chain] = lfsr[0];
      end
    end

    for (int cycle = 0; cycle < longest + CHECKED; cycle++) begin
      scan_in = stream[cycle];
      #(SCAN_HALF_NS - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + CHECKED) begin
          logic expected;
          expected = stream[cycle - length[chain]][chain] ^ length[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
      end
      #1.0 scan_clk = 1'b1;
      #SCAN_HALF_NS scan_clk = 1'b0;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %5d flops, %0d bits checked, %0d wrong", chain, length[chain], checked[chain],
               errors[chain]);
      if (errors[chain] != 0 || checked[chain] != CHECKED) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("%0d of %0d chains wrong", failed, CHAINS);
      $display("SCAN SHIFT FAIL %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
