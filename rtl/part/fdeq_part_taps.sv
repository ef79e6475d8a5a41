// Coupling taps of the three bins from the broadcast jitter estimates.
module fdeq_part_taps #(
  parameter int SPAN = fdeq_pkg::SPAN
) (
  input  logic                                              clk,
  input  logic [31:0]                                       tap_up,
  input  logic [31:0]                                       tap_lo,
  input  logic [fdeq_pkg::BINS+2*SPAN-1:0][15:0]            factor,
  input  logic [fdeq_pkg::BINS-1:0][15:0]                   pair_lo,
  input  logic [fdeq_pkg::BINS-1:0][15:0]                   pair_hi,
  output logic [fdeq_pkg::BINS-1:0][SPAN-1:0][31:0]         coupling_lo,  // to bins below, nearest first
  output logic [fdeq_pkg::BINS-1:0][SPAN-1:0][31:0]         coupling_hi   // to bins above, nearest first
);

  localparam int BINS = fdeq_pkg::BINS;

  // Q7.8 factor times Q0.16 estimate, rounded and saturated to Q1.14
  function automatic logic [15:0] scale(input logic signed [15:0] gain, input logic signed [15:0] value);
    logic signed [31:0] product;
    logic signed [21:0] rounded;
    product = gain * value;
    rounded = 22'((product + 32'sd512) >>> 10);
    if (rounded > 22'sd32767) begin
      return 16'h7fff;
    end else if (rounded < -22'sd32768) begin
      return 16'h8000;
    end else begin
      return rounded[15:0];
    end
  endfunction

  // TAP INPUT REGISTER
  logic [31:0] jitter_up;
  logic [31:0] jitter_lo;

  always_ff @(posedge clk) begin
    jitter_up <= tap_up;
    jitter_lo <= tap_lo;
  end

  // SQUARED ESTIMATES
  // With a second neighbour the squares take one stage, and the first-order taps are formed
  // from a delayed copy of the estimates so that both orders change on the same block.
  logic [31:0] first_up;
  logic [31:0] first_lo;
  logic [31:0] square_up;
  logic [31:0] square_lo;

  if (SPAN > 1) begin : g_square
    logic signed [15:0] up_re;
    logic signed [15:0] up_im;
    logic signed [15:0] lo_re;
    logic signed [15:0] lo_im;
    logic signed [15:0] up_square_re;
    logic signed [16:0] up_square_im;
    logic signed [15:0] lo_square_re;
    logic signed [16:0] lo_square_im;

    assign up_re = jitter_up[31:16];
    assign up_im = jitter_up[15:0];
    assign lo_re = jitter_lo[31:16];
    assign lo_im = jitter_lo[15:0];
    assign up_square_re = 16'((up_re * up_re - up_im * up_im + 32'sd32768) >>> 16);
    assign up_square_im = 17'((up_re * up_im + 32'sd16384) >>> 15);
    assign lo_square_re = 16'((lo_re * lo_re - lo_im * lo_im + 32'sd32768) >>> 16);
    assign lo_square_im = 17'((lo_re * lo_im + 32'sd16384) >>> 15);

    // The imaginary part can overflow only for J = -1 - j1, and then saturates to the largest code.
    always_ff @(posedge clk) begin
      first_up <= jitter_up;
      first_lo <= jitter_lo;
      square_up[31:16] <= up_square_re;
      square_lo[31:16] <= lo_square_re;
      square_up[15:0] <= (up_square_im > 17'sd32767) ? 16'h7fff : up_square_im[15:0];
      square_lo[15:0] <= (lo_square_im > 17'sd32767) ? 16'h7fff : lo_square_im[15:0];
    end
  end else begin : g_no_square
    assign first_up = jitter_up;
    assign first_lo = jitter_lo;
    assign square_up = '0;
    assign square_lo = '0;
  end

  // TAPS IN USE
  for (genvar i = 0; i < BINS; i++) begin : g_bin
    logic [31:0] first_below;
    logic [31:0] first_above;

    always_ff @(posedge clk) begin
      first_below <= {scale(factor[i+SPAN-1], first_up[31:16]), scale(factor[i+SPAN-1], first_up[15:0])};
      first_above <= {scale(factor[i+SPAN+1], first_lo[31:16]), scale(factor[i+SPAN+1], first_lo[15:0])};
    end

    assign coupling_lo[i][0] = first_below;
    assign coupling_hi[i][0] = first_above;

    if (SPAN > 1) begin : g_second
      logic [31:0] second_below;
      logic [31:0] second_above;

      always_ff @(posedge clk) begin
        second_below <= {scale(pair_lo[i], square_up[31:16]), scale(pair_lo[i], square_up[15:0])};
        second_above <= {scale(pair_hi[i], square_lo[31:16]), scale(pair_hi[i], square_lo[15:0])};
      end

      assign coupling_lo[i][1] = second_below;
      assign coupling_hi[i][1] = second_above;
    end
  end

endmodule
