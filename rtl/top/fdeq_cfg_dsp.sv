// DSP-clock end of the write channel, with the configuration copies and the set swap.
module fdeq_cfg_dsp (
  input  logic        clk,
  input  logic        fab_rst_n,         // fabric reset synchronised into clk
  input  logic        blk_rst_n,         // DSP reset aligned to the partitions' own copy

  input  logic        write_req,         // hclk domain
  input  logic [9:0]  write_addr,        // held by the hclk end
  input  logic [23:0] write_data,        // held by the hclk end
  output logic        write_ack,

  input  logic        fft_valid,
  input  logic        fft_swap,

  output logic        est_en,
  output logic        tap_en,
  output logic [7:0]  depth,
  output logic [7:0]  bin_base,
  output logic [15:0] inv_ft,
  output logic [2:0]  smooth,
  output logic [23:0] thresh,
  output logic [7:0]  coef_we,
  output logic        coef_set,
  output logic [1:0]  coef_bin,
  output logic [15:0] coef_data,
  output logic [7:0]  par_inject,
  output logic [7:0]  par_clear,
  output logic        armed,
  output logic        active,
  output logic [1:0]  sequence_count
);

  // WRITE CHANNEL
  // After a fabric reset the request synchronizer can still show the toggle
  // of a write from before it, while write_ack restarts at 0. The request is
  // ignored for eight cycles, until the reset value of write_req has passed
  // the synchronizer, so that no held write is applied twice.
  logic       request;
  logic       apply;
  logic [2:0] settle_count;
  logic       settled;

  fdeq_sync2 u_req_sync (
    .clk(clk),
    .d(write_req),
    .q(request)
  );

  always_ff @(posedge clk) begin
    if (!fab_rst_n)
      settle_count <= 3'd0;
    else if (!settled)
      settle_count <= settle_count + 3'd1;
  end

  assign settled = settle_count == 3'd7;

  always_ff @(posedge clk) begin
    if (!fab_rst_n)
      write_ack <= 1'b0;
    else if (settled)
      write_ack <= request;
  end

  assign apply = settled && request != write_ack;

  // COMMAND DECODE
  logic       to_ctrl;
  logic       to_depth;
  logic       to_bin_base;
  logic       to_inv_ft;
  logic       to_smooth;
  logic       to_thresh;
  logic       to_swap;
  logic       to_inject;
  logic       to_clear;
  logic       to_coef;
  logic [2:0] coef_part;
  logic [1:0] coef_slot;

  assign to_ctrl = apply && write_addr == 10'h001;
  assign to_depth = apply && write_addr == 10'h002;
  assign to_bin_base = apply && write_addr == 10'h003;
  assign to_inv_ft = apply && write_addr == 10'h004;
  assign to_smooth = apply && write_addr == 10'h005;
  assign to_thresh = apply && write_addr == 10'h006;
  assign to_swap = apply && write_addr == 10'h007;
  assign to_inject = apply && write_addr == 10'h008;
  assign to_clear = apply && write_addr == 10'h009;
  assign to_coef = apply && write_addr[9:6] == 4'h1;

  always_comb begin
    coef_part = 3'd0;
    coef_slot = 2'd0;
    for (int p = 0; p < 8; p++) begin
      if (write_addr[4:0] >= 5'(3 * p) && write_addr[4:0] < 5'(3 * p + 3)) begin
        coef_part = 3'(p);
        coef_slot = 2'(write_addr[4:0] - 5'(3 * p));
      end
    end
  end

  // CONFIGURATION COPIES
  always_ff @(posedge clk) begin
    if (!fab_rst_n) begin
      est_en <= 1'b1;
      tap_en <= 1'b1;
      depth <= 8'd16;
      bin_base <= 8'd0;
      inv_ft <= 16'd0;
      smooth <= 3'd4;
      thresh <= 24'h000400;
    end else begin
      if (to_ctrl) begin
        est_en <= write_data[0];
        tap_en <= write_data[1];
      end
      if (to_depth)
        depth <= write_data[7:0];
      if (to_bin_base)
        bin_base <= write_data[7:0];
      if (to_inv_ft)
        inv_ft <= write_data[15:0];
      if (to_smooth)
        smooth <= write_data[2:0];
      if (to_thresh)
        thresh <= write_data[23:0];
    end
  end

  // COMMAND PULSES
  always_ff @(posedge clk) begin
    if (!fab_rst_n) begin
      coef_we <= 8'd0;
      par_inject <= 8'd0;
      par_clear <= 8'd0;
    end else begin
      for (int p = 0; p < 8; p++)
        coef_we[p] <= to_coef && coef_part == 3'(p);
      par_inject <= to_inject ? write_data[7:0] : 8'd0;
      par_clear <= to_clear ? write_data[7:0] : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (to_coef) begin
      coef_set <= write_addr[5];
      coef_bin <= coef_slot;
      coef_data <= write_data[15:0];
    end
  end

  // SET SWAP
  logic swap_block;
  logic execute;

  always_ff @(posedge clk) begin
    if (!blk_rst_n)
      swap_block <= 1'b0;
    else
      swap_block <= fft_valid && fft_swap;
  end

  assign execute = swap_block && armed;

  always_ff @(posedge clk) begin
    if (!fab_rst_n) begin
      armed <= 1'b0;
      active <= 1'b0;
    end else if (execute) begin
      armed <= 1'b0;
      active <= !active;
    end else if (to_swap) begin
      armed <= 1'b1;
    end
  end

  // WRITE SEQUENCE
  always_ff @(posedge clk) begin
    if (!fab_rst_n)
      sequence_count <= 2'd0;
    else if (apply)
      sequence_count <= sequence_count + 2'd1;
  end

endmodule
