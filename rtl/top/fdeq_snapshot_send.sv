// DSP-clock end of the free-running status snapshot channel.
module fdeq_snapshot_send #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] status,
  input  logic             acknowledge,  // hclk domain
  output logic             request,
  output logic [WIDTH-1:0] snapshot
);

  logic acknowledge_sync;
  logic take;
  logic gclk;

  fdeq_sync2 u_ack_sync (
    .clk(clk),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  assign take = rst_n && request == acknowledge_sync;

  always_ff @(posedge clk) begin
    if (!rst_n)
      request <= 1'b0;
    else if (take)
      request <= !request;
  end

  // HELD SNAPSHOT
  fdeq_clock_gate u_gate (
    .clk(clk),
    .enable(take),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  always_ff @(posedge gclk) begin
    snapshot <= status;
  end

endmodule
