// Parity counts of the block across a DSP reset that meets a failing block's parity pulse,
// judged at the block's ports.
//
// With the buffer filled at D = 16, a PAR_INJECT write to every partition lands on the first
// block accepted after the stream resumes, block k. Its failing read gives a registered
// stat_par_err pulse at edge a+2 after the acceptance of block k+D (the specification, sections
// Partition pipeline and Parity and fill), which the top registers once more before its
// counters. rst_n falls at each of 12 successive edges of the stream around that pulse, so that
// one reset starts with the pulse in the top's parity register. rst_n clears the parity counters
// (the specification, section Resets), so every PAR_COUNT and STATUS.PARITY read 0 after each
// release. A first phase shows that the same injection without a reset counts once in every
// partition, and that PAR_CLEAR clears it.
module parity_reset_tb;

  import fdeq_pkg::*;

  localparam int EDGE_BITS = 24 * SPAN;
  localparam int DEPTH = 16;
  localparam int FIRST_LEAD = 12;       // stream edges before the fall of rst_n, first sweep step
  localparam int LEADS = 12;
  localparam int RESET_EDGES = 4;       // clk edges that rst_n stays low
  localparam int LIMIT_NS = 200000;

  localparam logic [11:0] ADDR_DEPTH      = 12'h008;
  localparam logic [11:0] ADDR_PAR_INJECT = 12'h020;
  localparam logic [11:0] ADDR_PAR_CLEAR  = 12'h024;
  localparam logic [11:0] ADDR_STATUS     = 12'h028;
  localparam logic [11:0] ADDR_PAR_COUNT  = 12'h040;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // RUN OPTIONS
  real period_ns;
  int seed;
  bit [63:0] random_state;
  int errors;
  int transfers;

  // CLOCKS AND RESETS
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;

  // BLOCK PORTS
  logic                 fft_valid;
  logic [575:0]         fft_data;
  logic [575:0]         ifft_data;
  logic                 ifft_valid;
  logic [EDGE_BITS-1:0] edge_w_out;
  logic [EDGE_BITS-1:0] edge_e_out;
  logic                 ahb_hsel;
  logic                 ahb_hwrite;
  logic [11:0]          ahb_haddr;
  logic [1:0]           ahb_htrans;
  logic [31:0]          ahb_hwdata;
  logic                 ahb_hreadyout;
  logic                 ahb_hresp;
  logic [31:0]          ahb_hrdata;
  logic [SCAN_TOP-1:0]  scan_out;

  fdeq_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .fft_valid(fft_valid),
    .fft_swap(1'b0),
    .fft_data(fft_data),
    .tone_valid(1'b0),
    .tone_data('0),
    .ifft_valid(ifft_valid),
    .ifft_data(ifft_data),
    .edge_w_in('0),
    .edge_e_in('0),
    .edge_w_out(edge_w_out),
    .edge_e_out(edge_e_out),
    .ahb_hsel(ahb_hsel),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hready(ahb_hreadyout),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hsize(3'd2),
    .ahb_hburst('0),
    .ahb_hprot('0),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // RANDOM NUMBERS
  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic bit [575:0] random_block();
    bit [575:0] block;
    for (int word = 0; word < 18; word++)
      block[32*word +: 32] = random_word();
    return block;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("MISMATCH at %0.3f ns: %s", $realtime / 1ns, text);
  endfunction

  // WAITS
  task automatic clk_wait(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic hclk_wait(int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  // REGISTER PORT
  // One transfer at a time: the address phase is driven after a falling edge of hclk and taken
  // at the next rising edge, and the response is read in the data-phase cycle that has
  // ahb_hreadyout high.
  task automatic transfer(bit write, logic [11:0] addr, logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error);
    @(negedge hclk);
    while (ahb_hreadyout !== 1'b1)
      @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = write;
    ahb_haddr = addr;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_hwdata = wdata;
    while (ahb_hreadyout !== 1'b1)
      @(negedge hclk);
    rdata = ahb_hrdata;
    error = ahb_hresp;
    transfers++;
  endtask

  task automatic write_register(logic [11:0] addr, logic [31:0] wdata);
    logic [31:0] rdata;
    bit error;
    transfer(1'b1, addr, wdata, rdata, error);
    if (error)
      fail($sformatf("write of %08h to %03h ended in ERROR", wdata, addr));
  endtask

  task automatic read_register(logic [11:0] addr, output logic [31:0] rdata);
    bit error;
    transfer(1'b0, addr, 32'd0, rdata, error);
    if (error)
      fail($sformatf("read of %03h ended in ERROR", addr));
  endtask

  // Reads of the DSP domain end in ERROR until a snapshot has arrived after a release, so
  // STATUS is polled; the counts are read once later snapshots have surely followed.
  task automatic wait_snapshot(string what);
    logic [31:0] rdata;
    bit error;
    for (int attempt = 0; attempt < 200; attempt++) begin
      transfer(1'b0, ADDR_STATUS, 32'd0, rdata, error);
      if (!error) begin
        hclk_wait(16);
        return;
      end
      hclk_wait(4);
    end
    fail($sformatf("STATUS still ERROR %s", what));
  endtask

  task automatic check_counts(int expected, string what);
    logic [31:0] rdata;
    for (int part = 0; part < 8; part++) begin
      read_register(ADDR_PAR_COUNT + 12'(4 * part), rdata);
      if (rdata !== 32'(expected))
        fail($sformatf("PAR_COUNT %0d is %08h %s, expected %0d", part, rdata, what, expected));
    end
    read_register(ADDR_STATUS, rdata);
    if (rdata[15:8] !== (expected != 0 ? 8'hFF : 8'h00))
      fail($sformatf("STATUS.PARITY is %02h %s, expected %02h", rdata[15:8], what,
                     expected != 0 ? 8'hFF : 8'h00));
  endtask

  // DATA
  // Blocks on consecutive edges, driven after falling edges of clk. With fall >= 0, rst_n falls
  // after the fall-th of them and rises RESET_EDGES edges later, with the stream still running.
  task automatic stream(int blocks, int fall);
    for (int index = 0; index < blocks; index++) begin
      @(negedge clk);
      fft_valid = 1'b1;
      fft_data = random_block();
      if (fall >= 0 && index == fall)
        rst_n = 1'b0;
      if (fall >= 0 && index == fall + RESET_EDGES)
        rst_n = 1'b1;
    end
    @(negedge clk);
    fft_valid = 1'b0;
    fft_data = random_block();
  endtask

  task automatic arm_injection();
    write_register(ADDR_PAR_INJECT, 32'h0000_00FF);
    hclk_wait(20);
  endtask

  // PHASES
  task automatic counted_without_reset();
    stream(2 * DEPTH + 8, -1);
    arm_injection();
    stream(DEPTH + 8, -1);
    hclk_wait(30);
    check_counts(1, "after one injection with no reset");
    write_register(ADDR_PAR_CLEAR, 32'h0000_00FF);
    hclk_wait(30);
    check_counts(0, "after PAR_CLEAR");
  endtask

  task automatic reset_sweep();
    for (int lead = FIRST_LEAD; lead < FIRST_LEAD + LEADS; lead++) begin
      int errors_before;
      string what;
      errors_before = errors;
      what = $sformatf("after the DSP reset that fell after stream edge %0d", lead);
      stream(2 * DEPTH + 8, -1);
      arm_injection();
      stream(lead + RESET_EDGES + 20, lead);
      wait_snapshot(what);
      check_counts(0, what);
      if (errors != errors_before)
        $display("parity reset: counts left %s", what);
    end
  endtask

  // MAIN
  initial begin
    period_ns = 1.0;
    seed = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    errors = 0;
    transfers = 0;
    clk = 1'b0;
    hclk = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    fft_valid = 1'b0;
    fft_data = '0;
    ahb_hsel = 1'b0;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwdata = '0;

    fork
      forever #(period_ns * 0.5ns) clk = ~clk;
      begin
        #0.37ns;
        forever #1ns hclk = ~hclk;
      end
      begin
        #(LIMIT_NS * 1ns);
        $display("BENCH FAIL parity reset: watchdog after %0d ns", LIMIT_NS);
        $fatal(1, "watchdog");
      end
    join_none

    clk_wait(20);
    hresetn = 1'b1;
    hclk_wait(4);
    @(negedge clk);
    rst_n = 1'b1;
    wait_snapshot("after the first release");
    write_register(ADDR_DEPTH, DEPTH);
    clk_wait(40);

    counted_without_reset();
    reset_sweep();

    $display("parity reset: counts read after one injection with no reset and after %0d DSP resets falling after stream edges %0d to %0d of the failing block's run",
             LEADS, FIRST_LEAD, FIRST_LEAD + LEADS - 1);
    $display("SUMMARY parity reset seed=%0d period_ns=%0.3f: %0d register transfers, %0d errors",
             seed, period_ns, transfers, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL parity reset seed=%0d: %0d errors", seed, errors);
      $fatal(1, "bench failed");
    end
  end

endmodule
