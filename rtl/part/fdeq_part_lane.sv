// Equalizer lane of one bin: neighbour correction, then the dispersion coefficient.
module fdeq_part_lane #(
  parameter int SPAN = fdeq_pkg::SPAN
) (
  input  logic                   clk,
  input  logic [23:0]            bin,
  input  logic [SPAN-1:0][23:0]  below,          // bins n-1, n-2
  input  logic [SPAN-1:0][23:0]  above,          // bins n+1, n+2
  input  logic [SPAN-1:0][31:0]  coupling_lo,
  input  logic [SPAN-1:0][31:0]  coupling_hi,
  input  logic [15:0]            coef,           // selected for the block in the sum register
  output logic [23:0]            result
);

  localparam int TERMS = 2 * SPAN;
  localparam int ROUNDED = 17 + SPAN;   // rounded sum before saturation

  // NEIGHBOUR PRODUCTS
  logic [TERMS-1:0][23:0] neighbour;
  logic [TERMS-1:0][31:0] tap;

  for (genvar s = 0; s < SPAN; s++) begin : g_order
    assign neighbour[2*s] = below[s];
    assign neighbour[2*s+1] = above[s];
    assign tap[2*s] = coupling_lo[s];
    assign tap[2*s+1] = coupling_hi[s];
  end

  logic [TERMS-1:0][28:0] term_re;
  logic [TERMS-1:0][28:0] term_im;
  logic [23:0]            bin_delay;

  for (genvar t = 0; t < TERMS; t++) begin : g_term
    logic signed [15:0] tap_re;
    logic signed [15:0] tap_im;
    logic signed [11:0] data_re;
    logic signed [11:0] data_im;
    logic signed [28:0] product_re;
    logic signed [28:0] product_im;

    assign tap_re = tap[t][31:16];
    assign tap_im = tap[t][15:0];
    assign data_re = neighbour[t][23:12];
    assign data_im = neighbour[t][11:0];

    always_ff @(posedge clk) begin
      product_re <= tap_re * data_re - tap_im * data_im;
      product_im <= tap_re * data_im + tap_im * data_re;
    end

    assign term_re[t] = product_re;
    assign term_im[t] = product_im;
  end

  always_ff @(posedge clk) begin
    bin_delay <= bin;
  end

  // SUM AND ROUNDING
  logic signed [11:0] own_re;
  logic signed [11:0] own_im;
  logic signed [31:0] total_re;
  logic signed [31:0] total_im;

  assign own_re = bin_delay[23:12];
  assign own_im = bin_delay[11:0];

  always_comb begin
    total_re = 32'(own_re) <<< 14;
    total_im = 32'(own_im) <<< 14;
    for (int t = 0; t < TERMS; t++) begin
      total_re = total_re + 32'(signed'(term_re[t]));
      total_im = total_im + 32'(signed'(term_im[t]));
    end
  end

  logic signed [ROUNDED-1:0] sum_re;
  logic signed [ROUNDED-1:0] sum_im;

  always_ff @(posedge clk) begin
    sum_re <= ROUNDED'((total_re + 32'sd2048) >>> 12);
    sum_im <= ROUNDED'((total_im + 32'sd2048) >>> 12);
  end

  // SATURATION
  logic signed [15:0] corrected_re;
  logic signed [15:0] corrected_im;

  always_ff @(posedge clk) begin
    if (sum_re > ROUNDED'(32767)) begin
      corrected_re <= 16'sh7fff;
    end else if (sum_re < -ROUNDED'(32768)) begin
      corrected_re <= 16'sh8000;
    end else begin
      corrected_re <= sum_re[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (sum_im > ROUNDED'(32767)) begin
      corrected_im <= 16'sh7fff;
    end else if (sum_im < -ROUNDED'(32768)) begin
      corrected_im <= 16'sh8000;
    end else begin
      corrected_im <= sum_im[15:0];
    end
  end

  // COEFFICIENT PRODUCTS
  logic signed [7:0]  coef_re;
  logic signed [7:0]  coef_im;
  logic signed [23:0] product_rr;
  logic signed [23:0] product_ii;
  logic signed [23:0] product_ri;
  logic signed [23:0] product_ir;

  assign coef_re = coef[15:8];
  assign coef_im = coef[7:0];

  always_ff @(posedge clk) begin
    product_rr <= coef_re * corrected_re;
    product_ii <= coef_im * corrected_im;
    product_ri <= coef_re * corrected_im;
    product_ir <= coef_im * corrected_re;
  end

  logic signed [16:0] equalized_re;
  logic signed [16:0] equalized_im;

  always_ff @(posedge clk) begin
    equalized_re <= 17'((25'(product_rr) - 25'(product_ii) + 25'sd128) >>> 8);
    equalized_im <= 17'((25'(product_ri) + 25'(product_ir) + 25'sd128) >>> 8);
  end

  // OUTPUT SATURATION
  logic [11:0] result_re;
  logic [11:0] result_im;

  always_ff @(posedge clk) begin
    if (equalized_re > 17'sd2047) begin
      result_re <= 12'h7ff;
    end else if (equalized_re < -17'sd2048) begin
      result_re <= 12'h800;
    end else begin
      result_re <= equalized_re[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (equalized_im > 17'sd2047) begin
      result_im <= 12'h7ff;
    end else if (equalized_im < -17'sd2048) begin
      result_im <= 12'h800;
    end else begin
      result_im <= equalized_im[11:0];
    end
  end

  assign result = {result_re, result_im};

endmodule
