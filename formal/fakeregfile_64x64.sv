// Stand-in for the kit's 64x64 two-port register file that checks its ports.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  assign rdata_out = '0;

  // FIRST EDGE
  // The first edge samples the power-up values of the registers, which no
  // input controls, so the check starts at the second edge.
  logic started = 1'b0;

  always_ff @(posedge rclk) begin
    started <= 1'b1;
  end

  // ONE ROW AT ONE EDGE
  // Both ports run on the partition clock, so the read clock's edge stands
  // for the write clock's as well.
  always_ff @(posedge rclk) begin
    if (started) begin
      one_row_one_edge: assert (!(ren_in && wen_in && raddr_in == waddr_in));
    end
  end

endmodule
