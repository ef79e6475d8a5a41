// Exponent shift, rounding and saturation of one scaled coupling estimate.
module fdeq_est_round (
  input  logic signed [40:0] product,
  input  logic [4:0]         exponent,   // 24 minus the leading zeros of the power
  output logic signed [15:0] estimate
);

  logic signed [42:0] shifted;
  logic signed [42:0] rounded;
  logic               in_range;

  // SHIFT AND ROUND
  // Two guard bits are shifted in first, so the powers with 23 and 24 leading
  // zeros, which scale up rather than down, share the one right shift.
  assign shifted = (product <<< 2) >>> exponent;
  assign rounded = (shifted + 43'sd1) >>> 1;

  // SATURATION
  assign in_range = (&rounded[42:15]) | !(|rounded[42:15]);
  assign estimate = in_range ? rounded[15:0] : {rounded[42], {15{!rounded[42]}}};

endmodule
