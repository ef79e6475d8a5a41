// Stand-in for the 64x64 register file in the scan shift testbench.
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

  // The macros are off the chains, but shift data drives their enables and
  // addresses at random, and the project's model stops the run when one edge
  // reads and writes one row. The stand-in reads unknown data instead, so
  // that nothing behind a macro can help a chain pass.
  assign rdata_out = 'x;

endmodule
