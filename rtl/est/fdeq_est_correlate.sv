// Negated product of one pilot sideband with the conjugate tone.
module fdeq_est_correlate (
  input  logic               clk,
  input  logic signed [11:0] tone_re,
  input  logic signed [11:0] tone_im,
  input  logic signed [11:0] side_re,
  input  logic signed [11:0] side_im,
  output logic signed [23:0] product_re,
  output logic signed [23:0] product_im
);

  // STAGE 2 PARTIAL PRODUCTS
  logic signed [23:0] real_real;
  logic signed [23:0] imag_imag;
  logic signed [23:0] real_imag;   // side_re * tone_im
  logic signed [23:0] imag_real;   // side_im * tone_re

  always_ff @(posedge clk) begin
    real_real <= side_re * tone_re;
    imag_imag <= side_im * tone_im;
    real_imag <= side_re * tone_im;
    imag_real <= side_im * tone_re;
  end

  // STAGE 3 NEGATED SUMS
  // The minus sign of the coupling estimate is taken here, so the later stages
  // need no negation. Negated, both parts fit 24 bits for every input.
  always_ff @(posedge clk) begin
    product_re <= -real_real - imag_imag;
    product_im <= real_imag - imag_real;
  end

endmodule
