// Fabric-clock end of the free-running status snapshot channel.
module fdeq_snapshot_receive #(
  parameter int WIDTH = 8
) (
  input  logic             hclk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             request,      // clk domain
  input  logic [WIDTH-1:0] snapshot,     // held by the clk end
  output logic             acknowledge,
  output logic             seen,
  output logic             updated,
  output logic [WIDTH-1:0] status
);

  logic request_sync;
  logic take;
  logic gclk;

  fdeq_sync2 u_req_sync (
    .clk(hclk),
    .d(request),
    .q(request_sync)
  );

  assign take = rst_n && request_sync != acknowledge;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      seen <= 1'b0;
      updated <= 1'b0;
    end else begin
      acknowledge <= request_sync;
      updated <= take;
      if (take)
        seen <= 1'b1;
    end
  end

  // HELD STATUS
  fdeq_clock_gate u_gate (
    .clk(hclk),
    .enable(take),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  always_ff @(posedge gclk) begin
    status <= snapshot;
  end

endmodule
