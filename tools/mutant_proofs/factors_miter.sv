// Miter of the factor module against a mutated copy, compared after a reset.
module factors_miter #(
  parameter int SPAN = fdeq_pkg::SPAN
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  input  logic        scan_en,
  input  logic [7:0]  cfg_bin_base,
  input  logic [15:0] cfg_inv_ft
);

  localparam int BINS = fdeq_pkg::BINS;
  localparam int COUNT = BINS + 2 * SPAN;
  localparam int REFRESH = (SPAN > 1) ? 3 : 2;
  localparam int RESET_CYCLES = 4;

  // DESIGN AND MUTANT
  logic [COUNT-1:0][15:0] design_factor;
  logic [BINS-1:0][15:0]  design_pair_lo;
  logic [BINS-1:0][15:0]  design_pair_hi;
  logic [COUNT-1:0][15:0] mutant_factor;
  logic [BINS-1:0][15:0]  mutant_pair_lo;
  logic [BINS-1:0][15:0]  mutant_pair_hi;

  fdeq_part_factors #(
    .SPAN(SPAN)
  ) u_design (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .scan_en(scan_en),
    .cfg_bin_base(cfg_bin_base),
    .cfg_inv_ft(cfg_inv_ft),
    .factor(design_factor),
    .pair_lo(design_pair_lo),
    .pair_hi(design_pair_hi)
  );

  fdeq_part_factors_mutant #(
    .SPAN(SPAN)
  ) u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .scan_en(scan_en),
    .cfg_bin_base(cfg_bin_base),
    .cfg_inv_ft(cfg_inv_ft),
    .factor(mutant_factor),
    .pair_lo(mutant_pair_lo),
    .pair_hi(mutant_pair_hi)
  );

  // RESET CONTRACT
  // Both resets are held low for the first RESET_CYCLES edges. Every input is
  // free after that, the resets included.
  logic [2:0] cycle = 3'd0;

  always_ff @(posedge clk) begin
    if (cycle != 3'(RESET_CYCLES)) begin
      cycle <= cycle + 3'd1;
    end
  end

  always_comb begin
    if (cycle < 3'(RESET_CYCLES)) begin
      assume (!rst_n && !cfg_rst_n);
    end
  end

  // ENVIRONMENT OF THE TOP
  // Under INV_FT_PACED the inputs follow what the top was proved to deliver:
  // never two edges in a row that each bring a new cfg_inv_ft while
  // cfg_rst_n is high.
`ifdef INV_FT_PACED
  logic [15:0] last_inv_ft;
  logic        last_new;
  logic        now_new;

  assign now_new = cfg_inv_ft != last_inv_ft && cfg_rst_n;

  always_ff @(posedge clk) begin
    last_inv_ft <= cfg_inv_ft;
    last_new <= now_new;
  end

  always_comb begin
    if (last_new) begin
      assume (!now_new);
    end
  end

  // Mutant 109 counts down only in a cycle that brings a new cfg_inv_ft, so
  // under this pacing its count never falls below REFRESH - 1 and its gate
  // stays open.
`ifndef OUTPUTS_ONLY
  always_comb begin
    if (cycle >= 3'd1) begin
      assert (last_inv_ft == u_design.inv_ft);
      assert (u_mutant.refresh >= 2'(REFRESH - 1));
      if (u_mutant.refresh != 2'(REFRESH)) begin
        assert (last_new);
      end
    end
  end
`endif
`endif

  // OUTPUTS
  always_comb begin
    if (cycle == 3'(RESET_CYCLES)) begin
      assert (mutant_factor == design_factor);
      assert (mutant_pair_lo == design_pair_lo);
      assert (mutant_pair_hi == design_pair_hi);
    end
  end

  // INDUCTION INVARIANTS
  // The reset holds both refresh counts at their top, so each gated edge of
  // the reset fills one more stage with the same values in both copies. After
  // the reset each copy's registers are also settled as far as its own count
  // says: the frequencies once the first gated edge has passed, the factors
  // after the second and the pair factors after the third. OUTPUTS_ONLY leaves
  // them out, so that a refutation shows the outputs themselves apart.
`ifndef OUTPUTS_ONLY
  function automatic logic signed [7:0] wrapped(input logic signed [8:0] index);
    wrapped = (index >= 9'sd72) ? 8'(index - 9'sd144) : 8'(index);
  endfunction

  function automatic logic [15:0] saturated(input logic signed [22:0] rounded);
    if (rounded > 23'sd32767) begin
      saturated = 16'h7fff;
    end else if (rounded < -23'sd32768) begin
      saturated = 16'h8000;
    end else begin
      saturated = rounded[15:0];
    end
  endfunction

  always_comb begin
    assert (cycle <= 3'(RESET_CYCLES));
    if (cycle >= 3'd1) begin
      assert (u_mutant.base == u_design.base);
      assert (u_mutant.inv_ft == u_design.inv_ft);
    end
    if (cycle >= 3'd1 && cycle < 3'(RESET_CYCLES)) begin
      assert (u_design.refresh == 2'(REFRESH));
      assert (u_mutant.refresh == 2'(REFRESH));
    end
  end

  for (genvar o = 0; o < COUNT; o++) begin : g_bin
    always_comb begin
      if (cycle >= 3'd2) begin
        assert (u_mutant.g_bin[o].frequency == u_design.g_bin[o].frequency);
      end
      if (cycle >= 3'd3) begin
        assert (u_mutant.g_bin[o].value == u_design.g_bin[o].value);
      end
      if (cycle == 3'(RESET_CYCLES)) begin
        if (u_design.refresh < 2'(REFRESH)) begin
          assert (u_design.g_bin[o].frequency == wrapped(u_design.g_bin[o].index));
        end
        if (u_design.refresh < 2'(REFRESH - 1)) begin
          assert (u_design.g_bin[o].value == saturated(23'(u_design.g_bin[o].rounded)));
        end
        if (u_mutant.refresh < 2'(REFRESH)) begin
          assert (u_mutant.g_bin[o].frequency == wrapped(u_mutant.g_bin[o].index));
        end
        if (u_mutant.refresh < 2'(REFRESH - 1)) begin
          assert (u_mutant.g_bin[o].value == saturated(23'(u_mutant.g_bin[o].rounded)));
        end
      end
    end
  end

  if (SPAN > 1) begin : g_pair
    for (genvar i = 0; i < BINS; i++) begin : g_bin
      always_comb begin
        if (cycle == 3'(RESET_CYCLES)) begin
          assert (u_mutant.g_pair.g_bin[i].value_lo == u_design.g_pair.g_bin[i].value_lo);
          assert (u_mutant.g_pair.g_bin[i].value_hi == u_design.g_pair.g_bin[i].value_hi);
          if (u_design.refresh == 2'd0) begin
            assert (u_design.g_pair.g_bin[i].value_lo == saturated(u_design.g_pair.g_bin[i].rounded_lo));
            assert (u_design.g_pair.g_bin[i].value_hi == saturated(u_design.g_pair.g_bin[i].rounded_hi));
          end
          if (u_mutant.refresh == 2'd0) begin
            assert (u_mutant.g_pair.g_bin[i].value_lo == saturated(u_mutant.g_pair.g_bin[i].rounded_lo));
            assert (u_mutant.g_pair.g_bin[i].value_hi == saturated(u_mutant.g_pair.g_bin[i].rounded_hi));
          end
        end
      end
    end
  end
`endif

endmodule
