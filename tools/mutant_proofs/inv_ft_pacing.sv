// Pacing of the partitions' cfg_inv_ft through the top's write channel.
module inv_ft_pacing
  import fdeq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 hclk,
  input  logic                 hresetn_next,
  input  logic                 fft_valid,
  input  logic                 fft_swap,
  input  logic [575:0]         fft_data,
  input  logic                 tone_valid,
  input  logic [71:0]          tone_data,
  input  logic [24*SPAN-1:0]   edge_w_in,
  input  logic [24*SPAN-1:0]   edge_e_in,
  input  logic                 ahb_hsel,
  input  logic                 ahb_hwrite,
  input  logic                 ahb_hready,
  input  logic [11:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic [2:0]           ahb_hsize,
  input  logic [2:0]           ahb_hburst,
  input  logic [3:0]           ahb_hprot,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [SCAN_TOP-1:0]  scan_in
);

  localparam int RESET_CYCLES = 4;

  // TOP
  logic                ifft_valid;
  logic [575:0]        ifft_data;
  logic [24*SPAN-1:0]  edge_w_out;
  logic [24*SPAN-1:0]  edge_e_out;
  logic                ahb_hreadyout;
  logic                ahb_hresp;
  logic [31:0]         ahb_hrdata;
  logic [SCAN_TOP-1:0] scan_out;
  logic                hresetn;        // from the flop below

  fdeq_top u_top (.*);

  // FABRIC RESET
  // hresetn is launched by a flop on hclk, as the register port expects. A
  // free hresetn would also pulse between hclk edges, which reaches the clk
  // side through its reset synchronizer but never the register port.
  always_ff @(posedge hclk) begin
    hresetn <= hresetn_next;
  end

  // RESET CONTRACT
  // Both resets are held low for the first RESET_CYCLES edges of each clock.
  // The clocks are free inputs, so any ratio and phase between them is
  // covered, and every input is free after the reset.
  logic [2:0] clk_cycle = 3'd0;
  logic [2:0] hclk_cycle = 3'd0;
  logic       started;

  always_ff @(posedge clk) begin
    if (clk_cycle != 3'(RESET_CYCLES)) begin
      clk_cycle <= clk_cycle + 3'd1;
    end
  end

  always_ff @(posedge hclk) begin
    if (hclk_cycle != 3'(RESET_CYCLES)) begin
      hclk_cycle <= hclk_cycle + 3'd1;
    end
  end

  assign started = clk_cycle == 3'(RESET_CYCLES) && hclk_cycle == 3'(RESET_CYCLES);

  always_comb begin
    if (!started) begin
      assume (!rst_n && !hresetn);
    end
  end

  // PACING AT THE PARTITIONS
  // A new cfg_inv_ft while cfg_rst_n is high never reaches the partitions on
  // two clk edges in a row.
  logic [15:0] last_inv_ft;
  logic        last_new;
  logic        now_new;

  assign now_new = u_top.part_inv_ft != last_inv_ft && u_top.part_cfg_rst_n;

  always_ff @(posedge clk) begin
    last_inv_ft <= u_top.part_inv_ft;
    last_new <= now_new;
  end

  always_comb begin
    assert (clk_cycle <= 3'(RESET_CYCLES));
    assert (hclk_cycle <= 3'(RESET_CYCLES));
    if (started) begin
      assert (!(last_new && now_new));
    end
  end

endmodule
