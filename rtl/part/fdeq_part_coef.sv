// Two sets of dispersion coefficients, one word a bin, written over the configuration bus.
module fdeq_part_coef (
  input  logic                                  clk,
  input  logic                                  scan_en,
  input  logic                                  cfg_rst_n,
  input  logic                                  cfg_coef_we,
  input  logic                                  cfg_coef_set,
  input  logic [1:0]                            cfg_coef_bin,
  input  logic [15:0]                           cfg_coef_data,
  output logic [1:0][fdeq_pkg::BINS-1:0][15:0]  coef
);

  localparam logic [15:0] UNITY = 16'h4000;   // 1.0 + j0

  for (genvar s = 0; s < 2; s++) begin : g_set
    for (genvar i = 0; i < fdeq_pkg::BINS; i++) begin : g_bin
      logic        enable;
      logic        gclk;
      logic [15:0] word;

      assign enable = !cfg_rst_n || (cfg_coef_we && cfg_coef_set == 1'(s) && cfg_coef_bin == 2'(i));

      fdeq_clock_gate u_gate (
        .clk(clk),
        .enable(enable),
        .scan_en(scan_en),
        .gclk(gclk)
      );

      always_ff @(posedge gclk) begin
        if (!cfg_rst_n) begin
          word <= UNITY;
        end else begin
          word <= cfg_coef_data;
        end
      end

      assign coef[s][i] = word;
    end
  end

endmodule
