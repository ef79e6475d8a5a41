// Static tap factors from the bin base and the pilot frequency reciprocal.
module fdeq_part_factors #(
  parameter int SPAN = fdeq_pkg::SPAN
) (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       cfg_rst_n,
  input  logic                                       scan_en,
  input  logic [7:0]                                 cfg_bin_base,
  input  logic [15:0]                                cfg_inv_ft,
  output logic [fdeq_pkg::BINS+2*SPAN-1:0][15:0]     factor,      // g of bins base-SPAN upwards
  output logic [fdeq_pkg::BINS-1:0][15:0]            pair_lo,     // g(n-2)*g(n-1)/2, SPAN = 2
  output logic [fdeq_pkg::BINS-1:0][15:0]            pair_hi      // g(n+2)*g(n+1)/2, SPAN = 2
);

  localparam int BINS = fdeq_pkg::BINS;
  localparam int COUNT = BINS + 2 * SPAN;
  localparam logic [1:0] REFRESH = (SPAN > 1) ? 2'd3 : 2'd2;   // gated stages to refill

  // CONFIGURATION COPY
  logic [7:0]         base;
  logic signed [15:0] inv_ft;
  logic               changed;

  always_ff @(posedge clk) begin
    base <= cfg_bin_base;
    inv_ft <= cfg_inv_ft;
  end

  assign changed = cfg_bin_base != base || cfg_inv_ft != inv_ft;

  // REFRESH WINDOW
  // The gate stays open during either reset and for one cycle a stage after any change. The
  // gated registers have no reset and get their values only this way.
  logic [1:0] refresh;
  logic       enable;
  logic       gclk;

  always_ff @(posedge clk) begin
    if (!rst_n || !cfg_rst_n || changed) begin
      refresh <= REFRESH;
    end else if (refresh != 2'd0) begin
      refresh <= refresh - 2'd1;
    end
  end

  assign enable = refresh != 2'd0;

  fdeq_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // BIN FREQUENCIES AND FIRST-ORDER FACTORS
  for (genvar o = 0; o < COUNT; o++) begin : g_bin
    logic signed [8:0]  index;        // base + offset, wraps by one period at most
    logic signed [7:0]  frequency;
    logic signed [23:0] product;
    logic signed [17:0] rounded;
    logic [15:0]        value;

    assign index = 9'(base) + 9'(o - SPAN);

    always_ff @(posedge gclk) begin
      if (index >= 9'sd72) begin
        frequency <= 8'(index - 9'sd144);
      end else begin
        frequency <= 8'(index);
      end
    end

    assign product = frequency * inv_ft;
    assign rounded = 18'((product + 24'sd32) >>> 6);

    always_ff @(posedge gclk) begin
      if (rounded > 18'sd32767) begin
        value <= 16'h7fff;
      end else if (rounded < -18'sd32768) begin
        value <= 16'h8000;
      end else begin
        value <= rounded[15:0];
      end
    end

    assign factor[o] = value;
  end

  // SECOND-ORDER FACTORS
  if (SPAN > 1) begin : g_pair
    for (genvar i = 0; i < BINS; i++) begin : g_bin
      logic signed [31:0] product_lo;
      logic signed [31:0] product_hi;
      logic signed [22:0] rounded_lo;
      logic signed [22:0] rounded_hi;
      logic [15:0]        value_lo;
      logic [15:0]        value_hi;

      assign product_lo = signed'(factor[i+SPAN-2]) * signed'(factor[i+SPAN-1]);
      assign product_hi = signed'(factor[i+SPAN+2]) * signed'(factor[i+SPAN+1]);
      assign rounded_lo = 23'((product_lo + 32'sd256) >>> 9);
      assign rounded_hi = 23'((product_hi + 32'sd256) >>> 9);

      always_ff @(posedge gclk) begin
        if (rounded_lo > 23'sd32767) begin
          value_lo <= 16'h7fff;
        end else if (rounded_lo < -23'sd32768) begin
          value_lo <= 16'h8000;
        end else begin
          value_lo <= rounded_lo[15:0];
        end
      end

      always_ff @(posedge gclk) begin
        if (rounded_hi > 23'sd32767) begin
          value_hi <= 16'h7fff;
        end else if (rounded_hi < -23'sd32768) begin
          value_hi <= 16'h8000;
        end else begin
          value_hi <= rounded_hi[15:0];
        end
      end

      assign pair_lo[i] = value_lo;
      assign pair_hi[i] = value_hi;
    end
  end else begin : g_no_pair
    assign pair_lo = '0;
    assign pair_hi = '0;
  end

endmodule
