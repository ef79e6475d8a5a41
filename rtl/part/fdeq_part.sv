// Equalizer partition of three bins with its own alignment buffer.
module fdeq_part #(
  parameter int SPAN = fdeq_pkg::SPAN
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,
  input  logic                           scan_en,
  input  logic [fdeq_pkg::SCAN_PART-1:0] scan_in,
  output logic [fdeq_pkg::SCAN_PART-1:0] scan_out,
  input  logic                           in_valid,
  input  logic [71:0]                    in_data,
  output logic                           out_valid,
  output logic [71:0]                    out_data,
  input  logic [24*SPAN-1:0]             west_in,
  output logic [24*SPAN-1:0]             west_out,
  input  logic [24*SPAN-1:0]             east_in,
  output logic [24*SPAN-1:0]             east_out,
  input  logic [31:0]                    tap_up,
  input  logic [31:0]                    tap_lo,
  input  logic                           cfg_rst_n,
  input  logic [7:0]                     cfg_depth,
  input  logic [7:0]                     cfg_bin_base,
  input  logic [15:0]                    cfg_inv_ft,
  input  logic                           cfg_coef_we,
  input  logic                           cfg_coef_set,
  input  logic [1:0]                     cfg_coef_bin,
  input  logic [15:0]                    cfg_coef_data,
  input  logic                           cfg_set_sel,
  input  logic                           cfg_par_inject,
  output logic                           stat_par_err,
  output logic                           stat_filled
);

  localparam int BINS = fdeq_pkg::BINS;
  localparam int SELECT_STAGES = fdeq_pkg::LINK_STAGES + 4;   // first local delay to the sum
  localparam int VALID_STAGES = fdeq_pkg::LINK_STAGES + 8;    // exchange to the output

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // RESET REGISTER
  logic dsp_rst_n;

  always_ff @(posedge clk) begin
    dsp_rst_n <= rst_n;
  end

  // ALIGNMENT BUFFER
  logic        read_valid;
  logic [71:0] read_data;

  fdeq_part_buffer u_buffer (
    .clk(clk),
    .rst_n(dsp_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .cfg_depth(cfg_depth),
    .cfg_par_inject(cfg_par_inject),
    .read_valid(read_valid),
    .read_data(read_data),
    .par_err(stat_par_err),
    .filled(stat_filled)
  );

  // NEIGHBOUR EXCHANGE
  logic [BINS+2*SPAN-1:0][23:0] near_bins;

  fdeq_part_exchange #(
    .SPAN(SPAN)
  ) u_exchange (
    .clk(clk),
    .read_data(read_data),
    .west_out(west_out),
    .east_out(east_out),
    .west_in(west_in),
    .east_in(east_in),
    .near_bins(near_bins)
  );

  // VALID AND SET SELECT
  logic [VALID_STAGES-1:0]  valid_pipe;
  logic [SELECT_STAGES-1:0] select_pipe;

  always_ff @(posedge clk) begin
    if (!dsp_rst_n || !cfg_rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[VALID_STAGES-2:0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    select_pipe <= {select_pipe[SELECT_STAGES-2:0], cfg_set_sel};
  end

  assign out_valid = valid_pipe[VALID_STAGES-1];

  // COEFFICIENT SETS
  logic [1:0][BINS-1:0][15:0] coef;

  fdeq_part_coef u_coef (
    .clk(clk),
    .scan_en(scan_en),
    .cfg_rst_n(cfg_rst_n),
    .cfg_coef_we(cfg_coef_we),
    .cfg_coef_set(cfg_coef_set),
    .cfg_coef_bin(cfg_coef_bin),
    .cfg_coef_data(cfg_coef_data),
    .coef(coef)
  );

  // TAP FACTORS AND TAPS
  logic [BINS+2*SPAN-1:0][15:0]  factor;
  logic [BINS-1:0][15:0]         pair_lo;
  logic [BINS-1:0][15:0]         pair_hi;
  logic [BINS-1:0][SPAN-1:0][31:0] coupling_lo;
  logic [BINS-1:0][SPAN-1:0][31:0] coupling_hi;

  fdeq_part_factors #(
    .SPAN(SPAN)
  ) u_factors (
    .clk(clk),
    .rst_n(dsp_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .scan_en(scan_en),
    .cfg_bin_base(cfg_bin_base),
    .cfg_inv_ft(cfg_inv_ft),
    .factor(factor),
    .pair_lo(pair_lo),
    .pair_hi(pair_hi)
  );

  fdeq_part_taps #(
    .SPAN(SPAN)
  ) u_taps (
    .clk(clk),
    .tap_up(tap_up),
    .tap_lo(tap_lo),
    .factor(factor),
    .pair_lo(pair_lo),
    .pair_hi(pair_hi),
    .coupling_lo(coupling_lo),
    .coupling_hi(coupling_hi)
  );

  // EQUALIZER LANES
  for (genvar i = 0; i < BINS; i++) begin : g_lane
    logic [SPAN-1:0][23:0] below;
    logic [SPAN-1:0][23:0] above;
    logic [15:0]           lane_coef;

    for (genvar s = 0; s < SPAN; s++) begin : g_order
      assign below[s] = near_bins[i+SPAN-s-1];
      assign above[s] = near_bins[i+SPAN+s+1];
    end

    assign lane_coef = select_pipe[SELECT_STAGES-1] ? coef[1][i] : coef[0][i];

    fdeq_part_lane #(
      .SPAN(SPAN)
    ) u_lane (
      .clk(clk),
      .bin(near_bins[i+SPAN]),
      .below(below),
      .above(above),
      .coupling_lo(coupling_lo[i]),
      .coupling_hi(coupling_hi[i]),
      .coef(lane_coef),
      .result(out_data[24*i +: 24])
    );
  end

endmodule
