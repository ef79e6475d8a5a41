// Leading-zero count and normalising shift of the tone power.
module fdeq_est_normalize (
  input  logic [23:0] value,
  output logic [4:0]  count,
  output logic [23:0] mantissa
);

  logic        zero16;
  logic        zero8;
  logic        zero4;
  logic        zero2;
  logic        zero1;
  logic [23:0] shift16;
  logic [23:0] shift8;
  logic [23:0] shift4;
  logic [23:0] shift2;
  logic [23:0] shift1;

  // BINARY SEARCH SHIFT
  assign zero16 = value[23:8] == 16'd0;
  assign shift16 = zero16 ? {value[7:0], 16'd0} : value;

  assign zero8 = shift16[23:16] == 8'd0;
  assign shift8 = zero8 ? {shift16[15:0], 8'd0} : shift16;

  assign zero4 = shift8[23:20] == 4'd0;
  assign shift4 = zero4 ? {shift8[19:0], 4'd0} : shift8;

  assign zero2 = shift4[23:22] == 2'd0;
  assign shift2 = zero2 ? {shift4[21:0], 2'd0} : shift4;

  assign zero1 = !shift2[23];
  assign shift1 = zero1 ? {shift2[22:0], 1'b0} : shift2;

  // ZERO POWER
  // A zero value would count 31, so the count is forced to 24 for it.
  assign count = shift1[23] ? {zero16, zero8, zero4, zero2, zero1} : 5'd24;
  assign mantissa = shift1;

endmodule
