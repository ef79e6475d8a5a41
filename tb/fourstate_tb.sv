// Four-state reset check of the equalizer block, from every flop at X.
module fourstate_tb;

  import fdeq_pkg::*;

  localparam int KNOWN_AFTER = 0;       // cycles after a reset's release
  localparam int DEPTH = 16;
  localparam int WAIT_LIMIT = 64;       // hclk cycles a transfer may wait
  localparam int SHOWN = 10;            // unknown data samples printed per run
  localparam int CLK_CHECKS = 1 + 3 * PARTS;
  localparam int HCLK_CHECKS = 2;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_DEPTH = 12'h008;
  localparam logic [11:0] ADDR_INV_FT = 12'h010;
  localparam logic [11:0] ADDR_PAR_INJECT = 12'h020;
  localparam logic [11:0] ADDR_STATUS = 12'h028;
  localparam logic [11:0] ADDR_PAR_COUNT = 12'h040;
  localparam logic [11:0] ADDR_TAP_UP = 12'h060;
  localparam logic [11:0] ADDR_COEF = 12'h100;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // Inputs change this long after the edge of their own clock.
  localparam realtime DRIVE = 0.2ns;

  // CLOCKS
  // hclk starts a fraction of a clk period late, so the edges of the two
  // clocks never fall on one instant.
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial forever #0.5ns clk = ~clk;

  initial begin
    #0.613ns;
    forever #1ns hclk = ~hclk;
  end

  // DEVICE UNDER TEST
  logic                rst_n;
  logic                hresetn;
  logic                fft_valid;
  logic                fft_swap;
  logic [575:0]        fft_data;
  logic                tone_valid;
  logic [71:0]         tone_data;
  logic                ifft_valid;
  logic [575:0]        ifft_data;
  logic [24*SPAN-1:0]  edge_w_in;
  logic [24*SPAN-1:0]  edge_e_in;
  logic [24*SPAN-1:0]  edge_w_out;
  logic [24*SPAN-1:0]  edge_e_out;
  logic                ahb_hsel;
  logic                ahb_hwrite;
  logic                ahb_hready;
  logic [11:0]         ahb_haddr;
  logic [1:0]          ahb_htrans;
  logic [2:0]          ahb_hsize;
  logic [2:0]          ahb_hburst;
  logic [3:0]          ahb_hprot;
  logic [31:0]         ahb_hwdata;
  logic                ahb_hreadyout;
  logic                ahb_hresp;
  logic [31:0]         ahb_hrdata;
  logic                test_mode;
  logic                scan_en;
  logic [SCAN_TOP-1:0] scan_in;
  logic [SCAN_TOP-1:0] scan_out;

  // The block is the only slave on its bus.
  assign ahb_hready = ahb_hreadyout;

  fdeq_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .fft_valid(fft_valid),
    .fft_swap(fft_swap),
    .fft_data(fft_data),
    .tone_valid(tone_valid),
    .tone_data(tone_data),
    .ifft_valid(ifft_valid),
    .ifft_data(ifft_data),
    .edge_w_in(edge_w_in),
    .edge_e_in(edge_e_in),
    .edge_w_out(edge_w_out),
    .edge_e_out(edge_e_out),
    .ahb_hsel(ahb_hsel),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hready(ahb_hready),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CONTROL OUTPUTS
  logic [CLK_CHECKS-1:0]  clk_control;
  logic [HCLK_CHECKS-1:0] hclk_control;
  string                  clk_names [CLK_CHECKS];
  string                  hclk_names [HCLK_CHECKS];

  assign clk_control[0] = ifft_valid;
  assign clk_control[1] = dut.u_part0.out_valid;
  assign clk_control[2] = dut.u_part1.out_valid;
  assign clk_control[3] = dut.u_part2.out_valid;
  assign clk_control[4] = dut.u_part3.out_valid;
  assign clk_control[5] = dut.u_part4.out_valid;
  assign clk_control[6] = dut.u_part5.out_valid;
  assign clk_control[7] = dut.u_part6.out_valid;
  assign clk_control[8] = dut.u_part7.out_valid;
  assign clk_control[9] = dut.u_part0.stat_filled;
  assign clk_control[10] = dut.u_part1.stat_filled;
  assign clk_control[11] = dut.u_part2.stat_filled;
  assign clk_control[12] = dut.u_part3.stat_filled;
  assign clk_control[13] = dut.u_part4.stat_filled;
  assign clk_control[14] = dut.u_part5.stat_filled;
  assign clk_control[15] = dut.u_part6.stat_filled;
  assign clk_control[16] = dut.u_part7.stat_filled;
  assign clk_control[17] = dut.u_part0.stat_par_err;
  assign clk_control[18] = dut.u_part1.stat_par_err;
  assign clk_control[19] = dut.u_part2.stat_par_err;
  assign clk_control[20] = dut.u_part3.stat_par_err;
  assign clk_control[21] = dut.u_part4.stat_par_err;
  assign clk_control[22] = dut.u_part5.stat_par_err;
  assign clk_control[23] = dut.u_part6.stat_par_err;
  assign clk_control[24] = dut.u_part7.stat_par_err;

  assign hclk_control[0] = ahb_hreadyout;
  assign hclk_control[1] = ahb_hresp;

  initial begin
    clk_names[0] = "ifft_valid";
    for (int p = 0; p < PARTS; p++) begin
      clk_names[1+p] = $sformatf("u_part%0d.out_valid", p);
      clk_names[1+PARTS+p] = $sformatf("u_part%0d.stat_filled", p);
      clk_names[1+2*PARTS+p] = $sformatf("u_part%0d.stat_par_err", p);
    end
    hclk_names[0] = "ahb_hreadyout";
    hclk_names[1] = "ahb_hresp";
  end

  // SAMPLING
  // Outputs are sampled on the falling edge, when the zero-delay netlist has
  // settled after the rising edge and after the inputs driven at DRIVE.
  int clk_cycle = 0;
  int hclk_cycle = 0;
  int rst_release = -1;                 // clk cycle of the first rst_n release
  int hresetn_release = -1;             // hclk cycle of the first hresetn release
  int clk_known_from [CLK_CHECKS];
  int clk_unknown [CLK_CHECKS];
  int clk_first_unknown [CLK_CHECKS];
  bit clk_seen_low [CLK_CHECKS];
  bit clk_seen_high [CLK_CHECKS];
  int hclk_known_from [HCLK_CHECKS];
  int hclk_unknown [HCLK_CHECKS];
  int hclk_first_unknown [HCLK_CHECKS];
  bit hclk_seen_low [HCLK_CHECKS];
  bit hclk_seen_high [HCLK_CHECKS];
  int output_blocks = 0;
  int data_faults = 0;

  always @(posedge clk)
    clk_cycle <= clk_cycle + 1;

  always @(posedge hclk)
    hclk_cycle <= hclk_cycle + 1;

  always @(negedge clk) begin
    for (int i = 0; i < CLK_CHECKS; i++) begin
      if ($isunknown(clk_control[i])) begin
        clk_known_from[i] = clk_cycle + 1;
        if (rst_release >= 0 && clk_cycle >= rst_release + KNOWN_AFTER) begin
          if (clk_unknown[i] == 0)
            clk_first_unknown[i] = clk_cycle;
          clk_unknown[i]++;
        end
      end else if (clk_control[i]) begin
        clk_seen_high[i] = 1'b1;
      end else begin
        clk_seen_low[i] = 1'b1;
      end
    end

    if (ifft_valid === 1'b1) begin
      output_blocks++;
      if ($isunknown(ifft_data)) begin
        data_faults++;
        if (data_faults <= SHOWN)
          $display("UNKNOWN ifft_data in a valid block at clk cycle %0d, time %0t", clk_cycle, $realtime);
      end
    end
  end

  always @(negedge hclk) begin
    for (int i = 0; i < HCLK_CHECKS; i++) begin
      if ($isunknown(hclk_control[i])) begin
        hclk_known_from[i] = hclk_cycle + 1;
        if (hresetn_release >= 0 && hclk_cycle >= hresetn_release + KNOWN_AFTER) begin
          if (hclk_unknown[i] == 0)
            hclk_first_unknown[i] = hclk_cycle;
          hclk_unknown[i]++;
        end
      end else if (hclk_control[i]) begin
        hclk_seen_high[i] = 1'b1;
      end else begin
        hclk_seen_low[i] = 1'b1;
      end
    end
  end

  // REGISTER PORT MASTER
  // One transfer at a time, each task call starting DRIVE after an hclk edge
  // and ending at the same point after the data phase has completed.
  int okay_reads = 0;
  int error_responses = 0;

  task automatic transfer(input logic is_write, input logic [11:0] address, input logic [31:0] data,
                          input logic [2:0] size);
    bit done;
    int waits;

    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = is_write;
    ahb_haddr = address;
    ahb_hsize = size;
    @(posedge hclk);
    #DRIVE;

    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = is_write ? data : 32'd0;
    done = 1'b0;
    waits = 0;
    while (!done) begin
      @(negedge hclk);
      if (ahb_hreadyout === 1'b1) begin
        done = 1'b1;
        if (ahb_hresp === 1'b1) begin
          error_responses++;
        end else if (!is_write) begin
          okay_reads++;
          if ($isunknown(ahb_hrdata)) begin
            data_faults++;
            $display("UNKNOWN ahb_hrdata in an OKAY read of 0x%03h at hclk cycle %0d, time %0t", address,
                     hclk_cycle, $realtime);
          end
        end
      end else if (waits == WAIT_LIMIT) begin
        done = 1'b1;
        data_faults++;
        $display("STUCK transfer to 0x%03h at hclk cycle %0d, ahb_hreadyout %b", address, hclk_cycle, ahb_hreadyout);
      end
      waits++;
      @(posedge hclk);
      #DRIVE;
    end
  endtask

  task automatic read(input logic [11:0] address);
    transfer(1'b0, address, 32'd0, 3'd2);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    transfer(1'b1, address, data, 3'd2);
  endtask

  task automatic hclk_idle(input int cycles);
    repeat (cycles) @(posedge hclk);
    #DRIVE;
  endtask

  // DATA SOURCE
  // Blocks carry random bins. A gap follows every seventh block, so the
  // buffer also sees acceptances that release no block.
  task automatic stream(input int blocks);
    for (int block = 0; block < blocks; block++) begin
      fft_valid = 1'b1;
      for (int word = 0; word < 18; word++)
        fft_data[32*word +: 32] = $urandom;
      edge_w_in = {SPAN{24'($urandom)}};
      edge_e_in = {SPAN{24'($urandom)}};
      @(posedge clk);
      #DRIVE;
      if (block % 7 == 6) begin
        fft_valid = 1'b0;
        @(posedge clk);
        #DRIVE;
      end
    end
    fft_valid = 1'b0;
  endtask

  task automatic clk_idle(input int cycles);
    repeat (cycles) @(posedge clk);
    #DRIVE;
  endtask

  // STIMULUS
  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    fft_valid = 1'b0;
    fft_swap = 1'b0;
    fft_data = '0;
    tone_valid = 1'b0;
    tone_data = '0;
    edge_w_in = '0;
    edge_e_in = '0;
    ahb_hsel = 1'b0;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'd3;
    ahb_hwdata = '0;
    for (int i = 0; i < CLK_CHECKS; i++) begin
      clk_known_from[i] = 0;
      clk_unknown[i] = 0;
    end
    for (int i = 0; i < HCLK_CHECKS; i++) begin
      hclk_known_from[i] = 0;
      hclk_unknown[i] = 0;
    end

    // BOTH RESETS FROM POWER-UP
    // The fabric reset ends first, and the register port is used while the
    // DSP domain is still in reset. rst_n rises between clk edges.
    fork
      begin
        hclk_idle(10);
        hresetn = 1'b1;
        hresetn_release = hclk_cycle;
        read(ADDR_ID);
        read(ADDR_STATUS);
        write(ADDR_INV_FT, 32'h0000_0800);
        write(ADDR_DEPTH, DEPTH);
        transfer(1'b1, ADDR_CTRL, 32'h3, 3'd1);
        read(ADDR_CTRL);
      end
      begin
        clk_idle(40);
        #0.09ns;
        rst_n = 1'b1;
        rst_release = clk_cycle;
      end
    join

    // IDLE INPUTS
    clk_idle(60);

    // TRAFFIC
    // Every partition gets one parity injection, so that each stat_par_err
    // pulses once the marked block leaves.
    tone_valid = 1'b1;
    tone_data = {24'h008_008, 24'h008_008, 24'h3E8_000};
    fork
      stream(48);
      begin
        hclk_idle(4);
        write(ADDR_PAR_INJECT, 32'hFF);
        read(ADDR_STATUS);
        read(ADDR_TAP_UP);
        read(ADDR_PAR_COUNT);
        write(ADDR_COEF + 12'h080, 32'h4000);
      end
    join
    clk_idle(20);

    // DSP RESET ALONE IN TRAFFIC
    fork
      stream(40);
      begin
        clk_idle(12);
        #0.31ns;
        rst_n = 1'b0;
        clk_idle(12);
        #0.47ns;
        rst_n = 1'b1;
      end
      begin
        hclk_idle(3);
        read(ADDR_STATUS);
        hclk_idle(12);
        read(ADDR_STATUS);
        read(ADDR_PAR_COUNT);
      end
    join
    clk_idle(20);

    // FABRIC RESET ALONE IN TRAFFIC
    fork
      stream(40);
      begin
        hclk_idle(6);
        hresetn = 1'b0;
        hclk_idle(6);
        hresetn = 1'b1;
        read(ADDR_ID);
        write(ADDR_INV_FT, 32'h0000_0400);
        read(ADDR_STATUS);
      end
    join
    clk_idle(40);

    finish_run();
  end

  initial begin
    #20us;
    $fatal(1, "FOURSTATE FAIL: watchdog at %0t", $realtime);
  end

  // RESULT
  task automatic report(string name, string clock, string reset, int release_cycle, int known_from, int unknown,
                        int first_unknown, bit seen_low, bit seen_high, inout int faults);
    if (unknown > 0) begin
      faults++;
      $display("UNKNOWN %s: %0d %s samples, the first at cycle %0d, %0d after the %s release", name, unknown, clock,
               first_unknown, first_unknown - release_cycle, reset);
    end else begin
      $display("KNOWN %s: from %s cycle %0d, %s released at cycle %0d", name, clock, known_from, reset, release_cycle);
    end
    if (!seen_low || !seen_high) begin
      faults++;
      $display("UNTESTED %s: never seen %s", name, seen_low ? "high" : "low");
    end
  endtask

  task automatic finish_run();
    int faults;

    faults = data_faults;
    for (int i = 0; i < CLK_CHECKS; i++)
      report(clk_names[i], "clk", "rst_n", rst_release, clk_known_from[i], clk_unknown[i], clk_first_unknown[i],
             clk_seen_low[i], clk_seen_high[i], faults);
    for (int i = 0; i < HCLK_CHECKS; i++)
      report(hclk_names[i], "hclk", "hresetn", hresetn_release, hclk_known_from[i], hclk_unknown[i],
             hclk_first_unknown[i], hclk_seen_low[i], hclk_seen_high[i], faults);
    $display("SUMMARY %0d clk and %0d hclk cycles, %0d valid output blocks, %0d OKAY reads, %0d ERROR responses",
             clk_cycle, hclk_cycle, output_blocks, okay_reads, error_responses);

    if (faults == 0)
      $display("FOURSTATE PASS: every control output known from %0d cycles after its reset's release", KNOWN_AFTER);
    else
      $error("FOURSTATE FAIL: %0d faults", faults);
    $finish;
  endtask

endmodule
