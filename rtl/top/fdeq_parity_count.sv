// Saturating count of failing blocks for one partition.
module fdeq_parity_count (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        error,
  input  logic        clear,
  output logic [15:0] count
);

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= 16'd0;
    else if (error && clear)
      count <= 16'd1;
    else if (clear)
      count <= 16'd0;
    else if (error && count != 16'hFFFF)
      count <= count + 16'd1;
  end

endmodule
