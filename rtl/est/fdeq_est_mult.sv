// Product of a signed correlation and the unsigned reciprocal over two stages.
module fdeq_est_mult (
  input  logic               clk,
  input  logic signed [23:0] multiplicand,
  input  logic [16:0]        multiplier,
  output logic signed [40:0] product
);

  logic signed [8:0]  multiplier_upper;
  logic signed [9:0]  multiplier_lower;
  logic signed [31:0] upper_s7;
  logic signed [32:0] lower_s7;

  assign multiplier_upper = {1'b0, multiplier[16:9]};
  assign multiplier_lower = {1'b0, multiplier[8:0]};

  // STAGE 7 PARTIAL PRODUCTS
  always_ff @(posedge clk) begin
    upper_s7 <= multiplicand * multiplier_upper;
    lower_s7 <= multiplicand * multiplier_lower;
  end

  // STAGE 8 SUM
  always_ff @(posedge clk) begin
    product <= (upper_s7 <<< 9) + 41'(lower_s7);
  end

endmodule
