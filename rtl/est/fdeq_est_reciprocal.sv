// Reciprocal of the normalised tone power by table and linear interpolation.
module fdeq_est_reciprocal (
  input  logic        clk,
  input  logic [13:0] mantissa,   // normalised power, bits 22 to 9
  output logic [16:0] reciprocal
);

  // RECIPROCAL TABLE
  typedef logic [64:0][16:0] base_table_t;
  typedef logic [63:0][9:0]  slope_table_t;

  function automatic base_table_t make_base();
    base_table_t table_value;
    for (int i = 0; i <= 64; i++) begin
      table_value[i] = 17'((2 * (1 << 22) / (64 + i) + 1) / 2);
    end
    return table_value;
  endfunction

  localparam base_table_t BASE = make_base();

  function automatic slope_table_t make_slope();
    slope_table_t table_value;
    for (int i = 0; i < 64; i++) begin
      table_value[i] = 10'(BASE[i] - BASE[i + 1]);
    end
    return table_value;
  endfunction

  localparam slope_table_t SLOPE = make_slope();

  // STAGE 5 LOOKUP
  logic [5:0]  index;
  logic [16:0] base_s5;
  logic [9:0]  slope_s5;
  logic [7:0]  fraction_s5;

  assign index = mantissa[13:8];

  always_ff @(posedge clk) begin
    base_s5 <= BASE[index];
    slope_s5 <= SLOPE[index];
    fraction_s5 <= mantissa[7:0];
  end

  // STAGE 6 INTERPOLATION
  logic [17:0] correction;

  assign correction = slope_s5 * fraction_s5 + 18'd128;

  always_ff @(posedge clk) begin
    reciprocal <= base_s5 - 17'(correction[17:8]);
  end

endmodule
