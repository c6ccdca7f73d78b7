module scan_flush_tb;

  localparam int  CHAINS       = 16;
  localparam int  EXTRA_BITS   = 64;     // bits checked on the longest chain
  localparam real SCAN_HALF_NS = 5.0;
  localparam real HOLD_NS      = 20.0;

  // PINS
  // Functional inputs stay unconnected: in shift every scan flop takes SI,
  // and the data that reach D are ignored.
  logic        clk_core = 1'b0;
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        clk_div_sync = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_div2_n = 1'b0;
  logic        rst_div4_n = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // DESIGN
  sunward_mru dut (
    .clk_core     (clk_core),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .clk_div_sync (clk_div_sync),
    .rst_core_n   (rst_core_n),
    .rst_div2_n   (rst_div2_n),
    .rst_div4_n   (rst_div4_n),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CHAIN LIST
  int    length [CHAINS];
  string domain [CHAINS];
  int    listed [CHAINS];
  int    failures = 0;
  string first_failure = "";

  function automatic void fail(string reason);
    failures++;
    if (failures == 1) begin
      first_failure = reason;
    end
    $display("  fault: %s", reason);
  endfunction

  // Each line is a chain header or one flop of the chain above it, and
  // anything else stops the check.
  function automatic void read_chains(string path);
    int    file;
    int    number = 0;
    int    current = -1;
    int    index;
    int    count;
    string line;
    string word;
    string name;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open the chain list %s", path));
      return;
    end
    while ($fgets(line, file) > 0) begin
      number++;
      if (line.len() > 0 && line[line.len() - 1] == "\n") begin
        line = line.substr(0, line.len() - 2);
      end
      if ($sscanf(line, "chain %d %s %d", index, word, count) == 3) begin
        if (index < 0 || index >= CHAINS || listed[index] != 0 || length[index] != 0 || count <= 0) begin
          fail($sformatf("%s:%0d: bad chain header: %s", path, number, line));
          current = -1;
        end else begin
          current       = index;
          length[index] = count;
          domain[index] = word;
        end
      end else if (line.len() > 2 && line.substr(0, 1) == "  " && $sscanf(line, "%s", name) == 1
                   && current >= 0) begin
        listed[current]++;
      end else begin
        fail($sformatf("%s:%0d: unread line: %s", path, number, line));
      end
    end
    $fclose(file);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        fail($sformatf("chain %0d is not in the list", chain));
      end else if (listed[chain] != length[chain]) begin
        fail($sformatf("chain %0d lists %0d flops for %0d", chain, listed[chain], length[chain]));
      end
    end
  endfunction

  // PATTERN
  // Every chain gets its own pseudo-random stream, so that two chains of the
  // same length that trade a link still show the fault.
  function automatic bit pattern(int chain, int cycle);
    int unsigned value;

    value = cycle * 32'h9E3779B1 + (chain + 1) * 32'h7F4A7C15;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B3C6D;
    value = value ^ (value >> 12);
    value = value * 32'h297A2D39;
    value = value ^ (value >> 15);
    return value[0];
  endfunction

  // SHIFT
  int checked    [CHAINS];
  int mismatches [CHAINS];
  int first_bad  [CHAINS];

  initial begin
    string path;
    int    longest;
    int    cycles;
    int    source;
    bit    expected;

    if (!$value$plusargs("chains=%s", path)) begin
      fail("no +chains=FILE given");
    end else begin
      read_chains(path);
    end

    if (failures == 0) begin
      longest = 0;
      foreach (length[chain]) begin
        longest = (length[chain] > longest) ? length[chain] : longest;
      end
      cycles = longest + EXTRA_BITS;
      $display("%0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);

      // The tester holds both clocks low while scan_en changes.
      #(HOLD_NS);
      scan_en = 1'b1;
      #(HOLD_NS);

      // After rise k the scan output holds the bit that went in at rise
      // k - length + 1, inverted once for each flop, because SDFH has only QN.
      for (int cycle = 1; cycle <= cycles; cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain] = pattern(chain, cycle);
        end
        #(SCAN_HALF_NS);
        scan_clk = 1'b1;
        #(SCAN_HALF_NS);
        scan_clk = 1'b0;
        for (int chain = 0; chain < CHAINS; chain++) begin
          source = cycle - length[chain] + 1;
          if (source >= 1) begin
            expected = pattern(chain, source) ^ length[chain][0];
            checked[chain]++;
            if (scan_out[chain] !== expected) begin
              if (mismatches[chain] == 0) begin
                first_bad[chain] = cycle;
              end
              mismatches[chain]++;
            end
          end
        end
      end

      // RESULT
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %2d  %s  %4d flops  %s  %4d bits checked  %s", chain, domain[chain],
                 length[chain], length[chain][0] ? "inverting" : "upright  ", checked[chain],
                 mismatches[chain] == 0 ? "ok" : $sformatf("%0d wrong from cycle %0d", mismatches[chain],
                                                          first_bad[chain]));
        if (checked[chain] <= EXTRA_BITS) begin
          fail($sformatf("chain %0d: only %0d bits checked", chain, checked[chain]));
        end else if (mismatches[chain] != 0) begin
          fail($sformatf("chain %0d: %0d of %0d bits wrong at scan_out[%0d]", chain, mismatches[chain],
                         checked[chain], chain));
        end
      end
    end

    if (failures == 0) begin
      $display("SCAN FLUSH PASS");
    end else begin
      $error("%0d scan flush faults", failures);
      $display("SCAN FLUSH FAIL %s", first_failure);
    end
    $finish;
  end

endmodule
