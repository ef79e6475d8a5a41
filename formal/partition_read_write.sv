// Partition netlist in functional mode at a held depth with free traffic and resets.
module partition_read_write (
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  input  logic        in_valid,
  input  logic [71:0] in_data,
  input  logic [1:0]  scan_in,
  input  logic [23:0] west_in,
  input  logic [23:0] east_in,
  input  logic [31:0] tap_up,
  input  logic [31:0] tap_lo,
  input  logic [7:0]  cfg_bin_base,
  input  logic [15:0] cfg_inv_ft,
  input  logic        cfg_coef_we,
  input  logic        cfg_coef_set,
  input  logic [1:0]  cfg_coef_bin,
  input  logic [15:0] cfg_coef_data,
  input  logic        cfg_set_sel,
  input  logic        cfg_par_inject
);

  // CLOCK
  // The clock tree contains inverters, so every flop is checked on its own
  // clock net, with the clock toggling at each solver step.
  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // DEPTH
  (* anyconst *) logic [7:0] depth;

  always_comb begin
    assume (depth >= 8'd16 && depth <= 8'd128);
`ifdef EXCLUDED_DEPTH
    assume (depth != `EXCLUDED_DEPTH);
`endif
  end

  // PARTITION
  fdeq_part u_part (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(scan_in),
    .scan_out(),
    .in_valid(in_valid),
    .in_data(in_data),
    .out_valid(),
    .out_data(),
    .west_in(west_in),
    .west_out(),
    .east_in(east_in),
    .east_out(),
    .tap_up(tap_up),
    .tap_lo(tap_lo),
    .cfg_rst_n(cfg_rst_n),
    .cfg_depth(depth),
    .cfg_bin_base(cfg_bin_base),
    .cfg_inv_ft(cfg_inv_ft),
    .cfg_coef_we(cfg_coef_we),
    .cfg_coef_set(cfg_coef_set),
    .cfg_coef_bin(cfg_coef_bin),
    .cfg_coef_data(cfg_coef_data),
    .cfg_set_sel(cfg_set_sel),
    .cfg_par_inject(cfg_par_inject),
    .stat_par_err(),
    .stat_filled()
  );

endmodule
