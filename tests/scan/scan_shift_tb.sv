// Shifts a walking one and a random sequence through every scan chain listed in the chain file.
module scan_shift_tb;

  localparam int PORTS = `SCAN_PORTS;
  localparam int LIMIT = 1000;
  localparam int RANDOM_BITS = 1000;
  localparam int MOST_CYCLES = 2 * (LIMIT + 1) + RANDOM_BITS + LIMIT + 1;
  localparam time HALF_PERIOD = 5ns;

  logic             clk;
  logic             scan_en;
  logic [PORTS-1:0] scan_in;
  logic [PORTS-1:0] scan_out;

  scan_dut dut (
    .clk_core (clk),
    .clk_ring (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // CHAIN TABLE
  int          chain_count;
  int          in_port    [PORTS];
  int          out_port   [PORTS];
  int          length     [PORTS];
  int          inversions [PORTS];
  logic [8*32-1:0] clock_name [PORTS];

  task automatic read_chains(input string path);
    int   file;
    int   index;
    int   fields;
    logic [8*32-1:0] clock;
    int   source;
    int   sink;
    int   flops;
    int   inverting;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan: cannot open %s", path);
      $display("SCAN FAIL");
      $finish;
    end
    chain_count = 0;
    while ($fgets(line, file) != 0) begin
      fields = $sscanf(line, "chain %d clock %s in %d out %d length %d inversions %d",
                       index, clock, source, sink, flops, inverting);
      if (fields == 6) begin
        if (chain_count == PORTS) begin
          $display("scan: %s lists more chains than the %0d ports", path, PORTS);
          $display("SCAN FAIL");
          $finish;
        end
        in_port[chain_count]    = source;
        out_port[chain_count]   = sink;
        length[chain_count]     = flops;
        inversions[chain_count] = inverting;
        clock_name[chain_count] = clock;
        chain_count++;
      end
    end
    $fclose(file);
  endtask

  // CLOCK
  initial clk = 1'b0;
  always #HALF_PERIOD clk = ~clk;

  // SHIFT AND COMPARE
  // Cycle k drives bit k before rising edge k and samples the output left by edge k-1, so a
  // chain of L flops must return bit k-L, inverted once per inverting stage.
  int   longest;
  int   cycles;
  int   flush;
  int   errors   [PORTS];
  int   measured [PORTS];
  logic stream   [PORTS][MOST_CYCLES];
  int   users    [PORTS];
  logic expected;
  logic settled  [PORTS];
  int   failed;
  string path;

  initial begin
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan: no +chains=FILE given");
      $display("SCAN FAIL");
      $finish;
    end
    read_chains(path);
    if (chain_count == 0) begin
      $display("scan: %s lists no chains", path);
      $display("SCAN FAIL");
      $finish;
    end

    // Every port pair carries exactly one chain of at most LIMIT flops.
    longest = 0;
    failed = 0;
    for (int port = 0; port < PORTS; port++) begin
      users[port] = 0;
    end
    for (int chain = 0; chain < chain_count; chain++) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
      if (in_port[chain] < 0 || in_port[chain] >= PORTS || out_port[chain] < 0 || out_port[chain] >= PORTS) begin
        $display("scan: chain %0d names a port outside 0 to %0d", chain, PORTS - 1);
        failed++;
      end else begin
        users[in_port[chain]] += 1;
        users[out_port[chain]] += 256;
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      if (users[port] != 257) begin
        $display("scan: scan_in[%0d] starts %0d chains and scan_out[%0d] ends %0d", port, users[port] % 256, port, users[port] / 256);
        failed++;
      end
    end
    if (longest > LIMIT || failed > 0) begin
      $display("scan: longest chain %0d flops, limit %0d", longest, LIMIT);
      $display("SCAN FAIL");
      $finish;
    end
    flush = longest + 1;
    cycles = 2 * flush + RANDOM_BITS + longest + 1;
    for (int chain = 0; chain < chain_count; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < 2 * flush) begin
          stream[chain][cycle] = (cycle == flush);
        end else begin
          stream[chain][cycle] = 1'($urandom);
        end
      end
      errors[chain] = 0;
      measured[chain] = -1;
    end

    scan_en = 1'b1;
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < chain_count; chain++) begin
        if (cycle == flush) begin
          settled[chain] = scan_out[out_port[chain]];
        end
        if (cycle > flush && measured[chain] < 0 && scan_out[out_port[chain]] !== settled[chain]) begin
          measured[chain] = cycle - flush;
        end
        if (cycle >= length[chain]) begin
          expected = stream[chain][cycle - length[chain]] ^ 1'(inversions[chain] % 2);
          if (scan_out[out_port[chain]] !== expected) begin
            errors[chain]++;
          end
        end
        scan_in[in_port[chain]] = stream[chain][cycle];
      end
    end

    for (int chain = 0; chain < chain_count; chain++) begin
      if (errors[chain] > 0 || measured[chain] != length[chain] || length[chain] > LIMIT) begin
        failed++;
      end
      $display("scan: chain %0d %0s scan_in[%0d] -> scan_out[%0d] length %0d measured %0d mismatches %0d %s",
               chain, clock_name[chain], in_port[chain], out_port[chain], length[chain], measured[chain],
               errors[chain], (errors[chain] == 0 && measured[chain] == length[chain] && length[chain] <= LIMIT) ? "PASS" : "FAIL");
    end
    $display("scan: %0d chains, %0d failed, %0d shift cycles at 10 ns", chain_count, failed, cycles);
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
