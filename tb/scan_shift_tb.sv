// Scan shift testbench that flushes every chain of a partition or top netlist.
`timescale 1ns/10ps
module scan_shift_tb;

  import fdeq_pkg::*;

  parameter bit TOP_LEVEL = 1'b0;

  localparam int CHAINS = TOP_LEVEL ? SCAN_TOP : SCAN_PART;
  localparam int EXTRA_BITS = 64;       // pattern bits beyond the longest chain
  localparam time PERIOD = 10ns;
  localparam time HCLK_START = 53ns;

  // CLOCKS
  // Both clocks run at the shift rate. hclk starts five periods and 3 ns
  // after clk, so that a chain shifted by the wrong clock comes out five
  // cycles early or late.
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(HCLK_START);
    forever #(PERIOD / 2) hclk = ~hclk;
  end

  // SHIFT MODE
  // The resets are held asserted for the whole shift. Every reset of a chain
  // flop is synchronous and passes through its functional input, so the scan
  // enable must win, and a reset that reached a flop some other way would
  // show as a broken chain.
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic              rst_n = 1'b0;
  logic              hresetn = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // DESIGN UNDER TEST
  if (TOP_LEVEL) begin : g_top
    fdeq_top u_dut (
      .clk(clk),
      .rst_n(rst_n),
      .hclk(hclk),
      .hresetn(hresetn),
      .fft_valid(1'b0),
      .fft_swap(1'b0),
      .fft_data('0),
      .tone_valid(1'b0),
      .tone_data('0),
      .ifft_valid(),
      .ifft_data(),
      .edge_w_in('0),
      .edge_e_in('0),
      .edge_w_out(),
      .edge_e_out(),
      .ahb_hsel(1'b0),
      .ahb_hwrite(1'b0),
      .ahb_hready(1'b1),
      .ahb_haddr('0),
      .ahb_htrans('0),
      .ahb_hsize('0),
      .ahb_hburst('0),
      .ahb_hprot('0),
      .ahb_hwdata('0),
      .ahb_hreadyout(),
      .ahb_hresp(),
      .ahb_hrdata(),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .scan_in(scan_in),
      .scan_out(scan_out)
    );
  end else begin : g_part
    fdeq_part u_dut (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .scan_in(scan_in),
      .scan_out(scan_out),
      .in_valid(1'b0),
      .in_data('0),
      .out_valid(),
      .out_data(),
      .west_in('0),
      .west_out(),
      .east_in('0),
      .east_out(),
      .tap_up('0),
      .tap_lo('0),
      .cfg_rst_n(rst_n),
      .cfg_depth('0),
      .cfg_bin_base('0),
      .cfg_inv_ft('0),
      .cfg_coef_we(1'b0),
      .cfg_coef_set(1'b0),
      .cfg_coef_bin('0),
      .cfg_coef_data('0),
      .cfg_set_sel(1'b0),
      .cfg_par_inject(1'b0),
      .stat_par_err(),
      .stat_filled()
    );
  end

  // CHAIN TABLE
  string chain_clock [CHAINS];
  int    chain_length [CHAINS];
  bit    chain_inverted [CHAINS];
  bit    chain_listed [CHAINS];
  int    longest;
  int    pattern_bits;
  int    shift_cycles;

  task automatic read_table();
    string path;
    string header;
    string clock;
    int    file;
    int    chain;
    int    flops;
    int    inversions;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no chain table given (+chains=FILE)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read the chain table %s", path);
    end
    void'($fgets(header, file));
    while ($fscanf(file, "%d %s %d %d", chain, clock, flops, inversions) == 4) begin
      if (chain < 0 || chain >= CHAINS || chain_listed[chain]) begin
        $fatal(1, "chain table %s: chain %0d is out of range or listed twice", path, chain);
      end
      if (clock != "clk" && clock != "hclk") begin
        $fatal(1, "chain table %s: chain %0d is on an unknown clock %s", path, chain, clock);
      end
      chain_listed[chain] = 1'b1;
      chain_clock[chain] = clock;
      chain_length[chain] = flops;
      chain_inverted[chain] = inversions % 2;
    end
    $fclose(file);

    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (!chain_listed[index]) begin
        $fatal(1, "chain table %s has no line for chain %0d", path, index);
      end
      longest = chain_length[index] > longest ? chain_length[index] : longest;
    end
    pattern_bits = longest + EXTRA_BITS;
    shift_cycles = longest + pattern_bits;
  endtask

  // PATTERNS
  // Each chain gets its own sequence, so that two chains swapped at their
  // ports cannot pass.
  bit   pattern [CHAINS][$];
  logic seen [CHAINS][$];

  function automatic void make_pattern(int chain);
    logic [31:0] state = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h85EB_CA6B);
    for (int bit_index = 0; bit_index < pattern_bits; bit_index++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      pattern[chain].push_back(state[0]);
    end
  endfunction

  // SHIFT
  // Bit c enters at the falling edge before rising edge c + 1, and scan_out is
  // read at each falling edge before the next bit goes in, so sample c shows
  // the chain after c shift edges.
  function automatic void shift_step(string clock, int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_clock[chain] == clock) begin
        seen[chain].push_back(scan_out[chain]);
        scan_in[chain] = cycle < pattern_bits ? pattern[chain][cycle] : 1'b0;
      end
    end
  endfunction

  task automatic shift(string clock);
    shift_step(clock, 0);
    for (int cycle = 1; cycle <= shift_cycles; cycle++) begin
      if (clock == "hclk") begin
        @(negedge hclk);
      end else begin
        @(negedge clk);
      end
      shift_step(clock, cycle);
    end
  endtask

  // CHECK
  function automatic int mismatches(int chain, int delay, bit inverted);
    int count = 0;
    for (int bit_index = 0; bit_index < pattern_bits; bit_index++) begin
      if (seen[chain][delay + bit_index] !== (pattern[chain][bit_index] ^ inverted)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Where a chain failed, the delay and polarity at which its pattern did
  // come out, if anywhere.
  function automatic string diagnose(int chain);
    for (int delay = 0; delay + pattern_bits <= seen[chain].size(); delay++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        if (mismatches(chain, delay, inverted) == 0) begin
          return $sformatf("pattern seen after %0d cycles%s", delay, inverted ? ", inverted" : "");
        end
      end
    end
    return "pattern never seen";
  endfunction

  initial begin
    int passed;
    int failed;
    int wrong;

    read_table();
    for (int chain = 0; chain < CHAINS; chain++) begin
      make_pattern(chain);
    end
    fork
      shift("clk");
      shift("hclk");
    join

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong = mismatches(chain, chain_length[chain], chain_inverted[chain]);
      if (wrong == 0) begin
        passed++;
        $display("scan chain %2d  %4s  length %4d  %s  PASS", chain, chain_clock[chain], chain_length[chain],
                 chain_inverted[chain] ? "inverted" : "direct  ");
      end else begin
        failed++;
        $display("scan chain %2d  %4s  length %4d  %s  FAIL  %0d of %0d bits wrong, %s", chain, chain_clock[chain],
                 chain_length[chain], chain_inverted[chain] ? "inverted" : "direct  ", wrong, pattern_bits,
                 diagnose(chain));
        $error("scan chain %0d failed", chain);
      end
    end
    $display("scan shift: %0d chains, %0d shift cycles, %0d pattern bits", CHAINS, shift_cycles, pattern_bits);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // WATCHDOG
  initial begin
    #1ms;
    $fatal(1, "no result after 1 ms of shifting");
  end

endmodule
