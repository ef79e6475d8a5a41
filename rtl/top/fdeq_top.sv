// Equalizer block top with the register port, the crossings and the partition array.
module fdeq_top
  import fdeq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 hclk,
  input  logic                 hresetn,

  input  logic                 fft_valid,
  input  logic                 fft_swap,
  input  logic [575:0]         fft_data,
  input  logic                 tone_valid,
  input  logic [71:0]          tone_data,
  output logic                 ifft_valid,
  output logic [575:0]         ifft_data,

  input  logic [24*SPAN-1:0]   edge_w_in,
  input  logic [24*SPAN-1:0]   edge_e_in,
  output logic [24*SPAN-1:0]   edge_w_out,
  output logic [24*SPAN-1:0]   edge_e_out,

  input  logic                 ahb_hsel,
  input  logic                 ahb_hwrite,
  input  logic                 ahb_hready,
  input  logic [11:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic [2:0]           ahb_hsize,
  input  logic [2:0]           ahb_hburst,
  input  logic [3:0]           ahb_hprot,
  input  logic [31:0]          ahb_hwdata,
  output logic                 ahb_hreadyout,
  output logic                 ahb_hresp,
  output logic [31:0]          ahb_hrdata,

  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [SCAN_TOP-1:0]  scan_in,
  output logic [SCAN_TOP-1:0]  scan_out
);

  // RESETS
  // The partitions register rst_n once more before use, so blk_rst_n copies
  // that stage and releases the top's block sampling at the same edge.
  logic dsp_rst_sync_n;
  logic part_rst_n;
  logic blk_rst_n;
  logic fab_rst_n;
  logic dsp_rst_hclk_n;

  fdeq_reset_sync u_dsp_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n_out(dsp_rst_sync_n)
  );

  fdeq_reset_sync u_fabric_reset_sync (
    .clk(clk),
    .rst_n_in(hresetn),
    .rst_n_out(fab_rst_n)
  );

  fdeq_reset_sync u_dsp_reset_hclk_sync (
    .clk(hclk),
    .rst_n_in(rst_n),
    .rst_n_out(dsp_rst_hclk_n)
  );

  // hresetn may fall at any time, so the register port takes it through its
  // own synchronizer and never sees the port directly.
  logic hclk_rst_n;

  fdeq_reset_sync u_fabric_hclk_reset_sync (
    .clk(hclk),
    .rst_n_in(hresetn),
    .rst_n_out(hclk_rst_n)
  );

  always_ff @(posedge clk) begin
    part_rst_n <= dsp_rst_sync_n;
    blk_rst_n <= part_rst_n;
  end

  // REGISTER PORT
  localparam int SNAP_BITS = 204;

  logic                 write_req;
  logic                 write_ack;
  logic [9:0]           write_addr;
  logic [23:0]          write_data;
  logic                 snap_request;
  logic                 snap_acknowledge;
  logic [SNAP_BITS-1:0] snap_clk;
  logic [SNAP_BITS-1:0] snap_hclk;
  logic                 snap_seen;
  logic                 snap_updated;
  logic                 hclk_status_rst_n;
  logic                 dsp_ready;
  logic                 dsp_up_hclk;
  logic                 dsp_up_verdict;

  // DSP reset flag for the verdict
  // The synchronizer's output asserts without an hclk edge. The read verdict
  // and the snapshot side take it two registers later, so that it only
  // changes on hclk edges there.
  always_ff @(posedge hclk) begin
    dsp_up_hclk <= dsp_rst_hclk_n;
    dsp_up_verdict <= dsp_up_hclk;
  end

  assign hclk_status_rst_n = hclk_rst_n && dsp_up_verdict;
  assign dsp_ready = dsp_up_verdict && snap_seen;

  fdeq_reg_slave u_reg_slave (
    .hclk(hclk),
    .rst_n(hclk_rst_n),
    .scan_en(scan_en),
    .dsp_ready(dsp_ready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .write_req(write_req),
    .write_ack(write_ack),
    .write_addr(write_addr),
    .write_data(write_data),
    .snap_updated(snap_updated),
    .snap_filled(snap_hclk[7:0]),
    .snap_count(snap_hclk[135:8]),
    .snap_tap_up(snap_hclk[167:136]),
    .snap_tap_lo(snap_hclk[199:168]),
    .snap_armed(snap_hclk[200]),
    .snap_active(snap_hclk[201]),
    .snap_sequence(snap_hclk[203:202])
  );

  fdeq_snapshot_receive #(
    .WIDTH(SNAP_BITS)
  ) u_snapshot_receive (
    .hclk(hclk),
    .rst_n(hclk_status_rst_n),
    .scan_en(scan_en),
    .request(snap_request),
    .snapshot(snap_clk),
    .acknowledge(snap_acknowledge),
    .seen(snap_seen),
    .updated(snap_updated),
    .status(snap_hclk)
  );

  // DSP CONFIGURATION
  logic        est_en;
  logic        tap_en;
  logic [7:0]  depth;
  logic [7:0]  bin_base;
  logic [15:0] inv_ft;
  logic [2:0]  smooth;
  logic [23:0] thresh;
  logic [7:0]  coef_we;
  logic        coef_set;
  logic [1:0]  coef_bin;
  logic [15:0] coef_data;
  logic [7:0]  par_inject;
  logic [7:0]  par_clear;
  logic        armed;
  logic        active;
  logic [1:0]  sequence_count;

  fdeq_cfg_dsp u_cfg_dsp (
    .clk(clk),
    .fab_rst_n(fab_rst_n),
    .blk_rst_n(blk_rst_n),
    .write_req(write_req),
    .write_addr(write_addr),
    .write_data(write_data),
    .write_ack(write_ack),
    .fft_valid(fft_valid),
    .fft_swap(fft_swap),
    .est_en(est_en),
    .tap_en(tap_en),
    .depth(depth),
    .bin_base(bin_base),
    .inv_ft(inv_ft),
    .smooth(smooth),
    .thresh(thresh),
    .coef_we(coef_we),
    .coef_set(coef_set),
    .coef_bin(coef_bin),
    .coef_data(coef_data),
    .par_inject(par_inject),
    .par_clear(par_clear),
    .armed(armed),
    .active(active),
    .sequence_count(sequence_count)
  );

  // PARTITION CONFIGURATION REGISTERS
  logic        part_cfg_rst_n;
  logic [7:0]  part_depth;
  logic [15:0] part_inv_ft;
  logic        part_coef_set;
  logic [1:0]  part_coef_bin;
  logic [15:0] part_coef_data;
  logic        part_set_sel;
  logic [7:0]  part_coef_we;
  logic [7:0]  part_par_inject;
  logic [7:0]  part_bin_base [PARTS];

  always_ff @(posedge clk) begin
    part_cfg_rst_n <= fab_rst_n;
    part_depth <= depth;
    part_inv_ft <= inv_ft;
    part_coef_set <= coef_set;
    part_coef_bin <= coef_bin;
    part_coef_data <= coef_data;
    part_set_sel <= active;
  end

  always_ff @(posedge clk) begin
    if (!fab_rst_n) begin
      part_coef_we <= 8'd0;
      part_par_inject <= 8'd0;
    end else begin
      part_coef_we <= coef_we;
      part_par_inject <= par_inject;
    end
  end

  for (genvar p = 0; p < PARTS; p++) begin : g_bin_base
    logic [8:0] sum;

    assign sum = {1'b0, bin_base} + 9'(BINS * p);

    always_ff @(posedge clk) begin
      part_bin_base[p] <= sum >= 9'd144 ? 8'(sum - 9'd144) : sum[7:0];
    end
  end

  // ESTIMATOR
  logic [31:0] tap_up;
  logic [31:0] tap_lo;

  fdeq_est u_est (
    .clk(clk),
    .rst_n(part_rst_n),
    .tone_valid(tone_valid),
    .tone_data(tone_data),
    .cfg_est_en(est_en),
    .cfg_tap_en(tap_en),
    .cfg_mu(smooth),
    .cfg_thresh(thresh),
    .tap_up(tap_up),
    .tap_lo(tap_lo)
  );

  // PARITY COUNTERS
  logic [PARTS-1:0] stat_par_err;
  logic [PARTS-1:0] stat_filled;
  logic [PARTS-1:0] par_error;
  logic [127:0]     par_count;
  logic             count_rst_n;

  assign count_rst_n = blk_rst_n && fab_rst_n;

  always_ff @(posedge clk) begin
    if (!blk_rst_n)
      par_error <= '0;
    else
      par_error <= stat_par_err;
  end

  for (genvar p = 0; p < PARTS; p++) begin : g_count
    fdeq_parity_count u_count (
      .clk(clk),
      .rst_n(count_rst_n),
      .error(par_error[p]),
      .clear(par_clear[p]),
      .count(par_count[16*p +: 16])
    );
  end

  // STATUS SNAPSHOT
  logic clk_status_rst_n;

  assign clk_status_rst_n = dsp_rst_sync_n && fab_rst_n;

  fdeq_snapshot_send #(
    .WIDTH(SNAP_BITS)
  ) u_snapshot_send (
    .clk(clk),
    .rst_n(clk_status_rst_n),
    .scan_en(scan_en),
    .status({sequence_count, active, armed, tap_lo, tap_up, par_count, stat_filled}),
    .acknowledge(snap_acknowledge),
    .request(snap_request),
    .snapshot(snap_clk)
  );

  // EDGE LINKS
  logic [24*SPAN-1:0] west_in [PARTS];
  logic [24*SPAN-1:0] west_out [PARTS];
  logic [24*SPAN-1:0] east_in [PARTS];
  logic [24*SPAN-1:0] east_out [PARTS];

  assign west_in[0] = edge_w_in;
  assign east_in[PARTS-1] = edge_e_in;
  assign edge_w_out = west_out[0];
  assign edge_e_out = east_out[PARTS-1];

  for (genvar p = 0; p < PARTS - 1; p++) begin : g_link
    logic [24*SPAN-1:0] eastward [LINK_STAGES];
    logic [24*SPAN-1:0] westward [LINK_STAGES];

    always_ff @(posedge clk) begin
      eastward[0] <= east_out[p];
      westward[0] <= west_out[p+1];
      for (int stage = 1; stage < LINK_STAGES; stage++) begin
        eastward[stage] <= eastward[stage-1];
        westward[stage] <= westward[stage-1];
      end
    end

    assign west_in[p+1] = eastward[LINK_STAGES-1];
    assign east_in[p] = westward[LINK_STAGES-1];
  end

  // PARTITIONS
  assign scan_out[SCAN_TOP-1:PARTS*SCAN_PART] = '0;

  fdeq_part u_part0 (
    .clk(clk),
    .rst_n(part_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .in_valid(fft_valid),
    .in_data(fft_data[71:0]),
    .out_valid(ifft_valid),
    .out_data(ifft_data[71:0]),
    .west_in(west_in[0]),
    .west_out(west_out[0]),
    .east_in(east_in[0]),
    .east_out(east_out[0]),
    .tap_up(tap_up),
    .tap_lo(tap_lo),
    .cfg_rst_n(part_cfg_rst_n),
    .cfg_depth(part_depth),
    .cfg_bin_base(part_bin_base[0]),
    .cfg_inv_ft(part_inv_ft),
    .cfg_coef_we(part_coef_we[0]),
    .cfg_coef_set(part_coef_set),
    .cfg_coef_bin(part_coef_bin),
    .cfg_coef_data(part_coef_data),
    .cfg_set_sel(part_set_sel),
    .cfg_par_inject(part_par_inject[0]),
    .stat_par_err(stat_par_err[0]),
    .stat_filled(stat_filled[0])
  );

  fdeq_part u_part1 (
    .clk(clk),
    .rst_n(part_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .in_valid(fft_valid),
    .in_data(fft_data[143:72]),
    .out_valid(),
    .out_data(ifft_data[143:72]),
    .west_in(west_in[1]),
    .west_out(west_out[1]),
    .east_in(east_in[1]),
    .east_out(east_out[1]),
    .tap_up(tap_up),
    .tap_lo(tap_lo),
    .cfg_rst_n(part_cfg_rst_n),
    .cfg_depth(part_depth),
    .cfg_bin_base(part_bin_base[1]),
    .cfg_inv_ft(part_inv_ft),
    .cfg_coef_we(part_coef_we[1]),
    .cfg_coef_set(part_coef_set),
    .cfg_coef_bin(part_coef_bin),
    .cfg_coef_data(part_coef_data),
    .cfg_set_sel(part_set_sel),
    .cfg_par_inject(part_par_inject[1]),
    .stat_par_err(stat_par_err[1]),
    .stat_filled(stat_filled[1])
  );

  fdeq_part u_part2 (
    .clk(clk),
    .rst_n(part_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .in_valid(fft_valid),
    .in_data(fft_data[215:144]),
    .out_valid(),
    .out_data(ifft_data[215:144]),
    .west_in(west_in[2]),
    .west_out(west_out[2]),
    .east_in(east_in[2]),
    .east_out(east_out[2]),
    .tap_up(tap_up),
    .tap_lo(tap_lo),
    .cfg_rst_n(part_cfg_rst_n),
    .cfg_depth(part_depth),
    .cfg_bin_base(part_bin_base[2]),
    .cfg_inv_ft(part_inv_ft),
    .cfg_coef_we(part_coef_we[2]),
    .cfg_coef_set(part_coef_set),
    .cfg_coef_bin(part_coef_bin),
    .cfg_coef_data(part_coef_data),
    .cfg_set_sel(part_set_sel),
    .cfg_par_inject(part_par_inject[2]),
    .stat_par_err(stat_par_err[2]),
    .stat_filled(stat_filled[2])
  );

  fdeq_part u_part3 (
    .clk(clk),
    .rst_n(part_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .in_valid(fft_valid),
    .in_data(fft_data[287:216]),
    .out_valid(),
    .out_data(ifft_data[287:216]),
    .west_in(west_in[3]),
    .west_out(west_out[3]),
    .east_in(east_in[3]),
    .east_out(east_out[3]),
    .tap_up(tap_up),
    .tap_lo(tap_lo),
    .cfg_rst_n(part_cfg_rst_n),
    .cfg_depth(part_depth),
    .cfg_bin_base(part_bin_base[3]),
    .cfg_inv_ft(part_inv_ft),
    .cfg_coef_we(part_coef_we[3]),
    .cfg_coef_set(part_coef_set),
    .cfg_coef_bin(part_coef_bin),
    .cfg_coef_data(part_coef_data),
    .cfg_set_sel(part_set_sel),
    .cfg_par_inject(part_par_inject[3]),
    .stat_par_err(stat_par_err[3]),
    .stat_filled(stat_filled[3])
  );

  fdeq_part u_part4 (
    .clk(clk),
    .rst_n(part_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8]),
    .in_valid(fft_valid),
    .in_data(fft_data[359:288]),
    .out_valid(),
    .out_data(ifft_data[359:288]),
    .west_in(west_in[4]),
    .west_out(west_out[4]),
    .east_in(east_in[4]),
    .east_out(east_out[4]),
    .tap_up(tap_up),
    .tap_lo(tap_lo),
    .cfg_rst_n(part_cfg_rst_n),
    .cfg_depth(part_depth),
    .cfg_bin_base(part_bin_base[4]),
    .cfg_inv_ft(part_inv_ft),
    .cfg_coef_we(part_coef_we[4]),
    .cfg_coef_set(part_coef_set),
    .cfg_coef_bin(part_coef_bin),
    .cfg_coef_data(part_coef_data),
    .cfg_set_sel(part_set_sel),
    .cfg_par_inject(part_par_inject[4]),
    .stat_par_err(stat_par_err[4]),
    .stat_filled(stat_filled[4])
  );

  fdeq_part u_part5 (
    .clk(clk),
    .rst_n(part_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:10]),
    .scan_out(scan_out[11:10]),
    .in_valid(fft_valid),
    .in_data(fft_data[431:360]),
    .out_valid(),
    .out_data(ifft_data[431:360]),
    .west_in(west_in[5]),
    .west_out(west_out[5]),
    .east_in(east_in[5]),
    .east_out(east_out[5]),
    .tap_up(tap_up),
    .tap_lo(tap_lo),
    .cfg_rst_n(part_cfg_rst_n),
    .cfg_depth(part_depth),
    .cfg_bin_base(part_bin_base[5]),
    .cfg_inv_ft(part_inv_ft),
    .cfg_coef_we(part_coef_we[5]),
    .cfg_coef_set(part_coef_set),
    .cfg_coef_bin(part_coef_bin),
    .cfg_coef_data(part_coef_data),
    .cfg_set_sel(part_set_sel),
    .cfg_par_inject(part_par_inject[5]),
    .stat_par_err(stat_par_err[5]),
    .stat_filled(stat_filled[5])
  );

  fdeq_part u_part6 (
    .clk(clk),
    .rst_n(part_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[13:12]),
    .scan_out(scan_out[13:12]),
    .in_valid(fft_valid),
    .in_data(fft_data[503:432]),
    .out_valid(),
    .out_data(ifft_data[503:432]),
    .west_in(west_in[6]),
    .west_out(west_out[6]),
    .east_in(east_in[6]),
    .east_out(east_out[6]),
    .tap_up(tap_up),
    .tap_lo(tap_lo),
    .cfg_rst_n(part_cfg_rst_n),
    .cfg_depth(part_depth),
    .cfg_bin_base(part_bin_base[6]),
    .cfg_inv_ft(part_inv_ft),
    .cfg_coef_we(part_coef_we[6]),
    .cfg_coef_set(part_coef_set),
    .cfg_coef_bin(part_coef_bin),
    .cfg_coef_data(part_coef_data),
    .cfg_set_sel(part_set_sel),
    .cfg_par_inject(part_par_inject[6]),
    .stat_par_err(stat_par_err[6]),
    .stat_filled(stat_filled[6])
  );

  fdeq_part u_part7 (
    .clk(clk),
    .rst_n(part_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:14]),
    .scan_out(scan_out[15:14]),
    .in_valid(fft_valid),
    .in_data(fft_data[575:504]),
    .out_valid(),
    .out_data(ifft_data[575:504]),
    .west_in(west_in[7]),
    .west_out(west_out[7]),
    .east_in(east_in[7]),
    .east_out(east_out[7]),
    .tap_up(tap_up),
    .tap_lo(tap_lo),
    .cfg_rst_n(part_cfg_rst_n),
    .cfg_depth(part_depth),
    .cfg_bin_base(part_bin_base[7]),
    .cfg_inv_ft(part_inv_ft),
    .cfg_coef_we(part_coef_we[7]),
    .cfg_coef_set(part_coef_set),
    .cfg_coef_bin(part_coef_bin),
    .cfg_coef_data(part_coef_data),
    .cfg_set_sel(part_set_sel),
    .cfg_par_inject(part_par_inject[7]),
    .stat_par_err(stat_par_err[7]),
    .stat_filled(stat_filled[7])
  );

endmodule
