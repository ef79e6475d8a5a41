// Pilot-tone jitter estimator driving the coupling-tap broadcast registers.
module fdeq_est (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tone_valid,
  input  logic [71:0] tone_data,
  input  logic        cfg_est_en,
  input  logic        cfg_tap_en,
  input  logic [2:0]  cfg_mu,
  input  logic [23:0] cfg_thresh,
  output logic [31:0] tap_up,
  output logic [31:0] tap_lo
);

  // Components 3 to 0 are J_up re, J_up im, J_lo re, J_lo im, so the packed
  // vectors below split directly into tap_up and tap_lo.

  // STAGE 1 TONE REGISTER
  logic        valid_s1;
  logic [71:0] tone_s1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_s1 <= 1'b0;
    else
      valid_s1 <= tone_valid;
  end

  always_ff @(posedge clk) begin
    tone_s1 <= tone_data;
  end

  // STAGES 2 AND 3 CORRELATION AND POWER
  logic signed [11:0] tone_re;
  logic signed [11:0] tone_im;
  logic [22:0]        square_re_s2;
  logic [22:0]        square_im_s2;
  logic [23:0]        power_s3;
  logic [3:0][23:0]   correlation_s3;
  logic               valid_s2;
  logic               valid_s3;

  assign tone_re = tone_s1[23:12];
  assign tone_im = tone_s1[11:0];

  fdeq_est_correlate u_correlate_up (
    .clk        (clk),
    .tone_re    (tone_re),
    .tone_im    (tone_im),
    .side_re    (tone_s1[71:60]),
    .side_im    (tone_s1[59:48]),
    .product_re (correlation_s3[3]),
    .product_im (correlation_s3[2])
  );

  fdeq_est_correlate u_correlate_lo (
    .clk        (clk),
    .tone_re    (tone_re),
    .tone_im    (tone_im),
    .side_re    (tone_s1[47:36]),
    .side_im    (tone_s1[35:24]),
    .product_re (correlation_s3[1]),
    .product_im (correlation_s3[0])
  );

  always_ff @(posedge clk) begin
    square_re_s2 <= tone_re * tone_re;
    square_im_s2 <= tone_im * tone_im;
  end

  always_ff @(posedge clk) begin
    power_s3 <= square_re_s2 + square_im_s2;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s2 <= 1'b0;
      valid_s3 <= 1'b0;
    end else begin
      valid_s2 <= valid_s1;
      valid_s3 <= valid_s2;
    end
  end

  // STAGE 4 NORMALISATION AND UPDATE CONDITION
  logic [4:0]       lead_zeros;
  logic [23:0]      mantissa;
  logic [13:0]      mantissa_s4;
  logic [4:0]       exponent_s4;      // bit length of the power
  logic [3:0][23:0] correlation_s4;
  logic             update_s4;

  fdeq_est_normalize u_normalize (
    .value    (power_s3),
    .count    (lead_zeros),
    .mantissa (mantissa)
  );

  always_ff @(posedge clk) begin
    mantissa_s4 <= mantissa[22:9];
    exponent_s4 <= 5'd24 - lead_zeros;
    correlation_s4 <= correlation_s3;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      update_s4 <= 1'b0;
    else
      update_s4 <= valid_s3 && cfg_est_en && power_s3 >= cfg_thresh;
  end

  // STAGES 5 AND 6 RECIPROCAL
  logic [16:0]      reciprocal_s6;
  logic [3:0][23:0] correlation_s5;
  logic [3:0][23:0] correlation_s6;
  logic [4:0]       exponent_s5;
  logic [4:0]       exponent_s6;
  logic             update_s5;
  logic             update_s6;

  fdeq_est_reciprocal u_reciprocal (
    .clk        (clk),
    .mantissa   (mantissa_s4),
    .reciprocal (reciprocal_s6)
  );

  always_ff @(posedge clk) begin
    correlation_s5 <= correlation_s4;
    correlation_s6 <= correlation_s5;
    exponent_s5 <= exponent_s4;
    exponent_s6 <= exponent_s5;
  end

  // STAGES 7 AND 8 SCALING
  logic [3:0][40:0] product_s8;
  logic [4:0]       exponent_s7;
  logic [4:0]       exponent_s8;
  logic             update_s7;
  logic             update_s8;

  for (genvar k = 0; k < 4; k++) begin : g_mult
    fdeq_est_mult u_mult (
      .clk          (clk),
      .multiplicand (correlation_s6[k]),
      .multiplier   (reciprocal_s6),
      .product      (product_s8[k])
    );
  end

  always_ff @(posedge clk) begin
    exponent_s7 <= exponent_s6;
    exponent_s8 <= exponent_s7;
  end

  // STAGE 9 EXPONENT SHIFT
  logic [3:0][15:0] estimate;
  logic [3:0][15:0] estimate_s9;
  logic             update_s9;

  for (genvar k = 0; k < 4; k++) begin : g_round
    fdeq_est_round u_round (
      .product  (product_s8[k]),
      .exponent (exponent_s8),
      .estimate (estimate[k])
    );
  end

  always_ff @(posedge clk) begin
    estimate_s9 <= estimate;
  end

  // UPDATE CONDITION PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_s5 <= 1'b0;
      update_s6 <= 1'b0;
      update_s7 <= 1'b0;
      update_s8 <= 1'b0;
      update_s9 <= 1'b0;
    end else begin
      update_s5 <= update_s4;
      update_s6 <= update_s5;
      update_s7 <= update_s6;
      update_s8 <= update_s7;
      update_s9 <= update_s8;
    end
  end

  // STAGE 10 SMOOTHER
  logic [3:0][15:0] smoothed;

  for (genvar k = 0; k < 4; k++) begin : g_smooth
    fdeq_est_smooth u_smooth (
      .clk      (clk),
      .rst_n    (rst_n),
      .update   (update_s9),
      .mu       (cfg_mu),
      .estimate (estimate_s9[k]),
      .smoothed (smoothed[k])
    );
  end

  // STAGE 11 BROADCAST
  logic [3:0][15:0] broadcast;

  always_ff @(posedge clk) begin
    broadcast <= cfg_tap_en ? smoothed : '0;
  end

  assign tap_up = broadcast[3:2];
  assign tap_lo = broadcast[1:0];

endmodule
