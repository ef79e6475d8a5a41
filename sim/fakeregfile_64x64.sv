// Simulation model of the kit's 64x64 two-port register file.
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

  logic [63:0] memory [64];

  // LAST ACCESS OF EACH PORT
  realtime    read_time;
  realtime    write_time;
  logic       read_seen;
  logic       write_seen;
  logic [5:0] read_row;
  logic [5:0] write_row;
  logic       armed;

  // The check is armed once the write enable has been seen low, which the
  // design's reset ensures. Before that the design's registers hold their
  // power-up values, and a random or all-ones start can read and write one
  // row at the first edge without any fault in the design.
  initial begin
    read_seen = 1'b0;
    write_seen = 1'b0;
    armed = 1'b0;
  end

  always @(posedge wclk) begin
    if (wen_in === 1'b0) begin
      armed = 1'b1;
    end
  end

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
      read_seen = 1'b1;
      read_time = $realtime;
      read_row = raddr_in;
      if (armed && write_seen && write_time == read_time && write_row == read_row) begin
        $fatal(1, "%m: row %0d read and written at the same clock edge (time %0t)", read_row, read_time);
      end
    end
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_seen = 1'b1;
      write_time = $realtime;
      write_row = waddr_in;
      if (armed && read_seen && read_time == write_time && read_row == write_row) begin
        $fatal(1, "%m: row %0d read and written at the same clock edge (time %0t)", write_row, write_time);
      end
    end
  end

endmodule
