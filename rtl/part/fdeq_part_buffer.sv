// Alignment ring buffer of up to 128 blocks with fill count and entry parity.
module fdeq_part_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  input  logic        in_valid,
  input  logic [71:0] in_data,
  input  logic [7:0]  cfg_depth,
  input  logic        cfg_par_inject,
  output logic        read_valid,
  output logic [71:0] read_data,
  output logic        par_err,
  output logic        filled
);

  logic       clear;
  logic [7:0] depth_q;

  assign clear = !rst_n || !cfg_rst_n;

  // INPUT REGISTER
  // in_valid only reaches registers and single gates here. The pointers count
  // the accepted blocks one edge late, and write_valid adds the block that the
  // last edge accepted.
  logic        write_valid;
  logic [71:0] write_data;
  logic        write_inject;
  logic        inject_arm;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= in_data;
    write_inject <= inject_arm && in_valid;
  end

  // WRITE POINTER
  logic [6:0] write_addr;         // entry of the block in the input register

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_addr <= '0;
    end else if (write_valid) begin
      write_addr <= write_addr + 7'd1;
    end
  end

  // PARITY INJECTION ARM

  always_ff @(posedge clk) begin
    if (clear) begin
      inject_arm <= 1'b0;
    end else if (cfg_par_inject) begin
      inject_arm <= 1'b1;
    end else if (in_valid) begin
      inject_arm <= 1'b0;
    end
  end

  // ENTRY WITH PARITY
  logic [7:0]  parity;
  logic [79:0] write_entry;

  for (genvar group = 0; group < 8; group++) begin : g_parity
    assign parity[group] = ^write_data[9*group +: 9];
  end

  assign write_entry = {parity[7:1], parity[0] ^ write_inject, write_data};

  // READ ADDRESS
  // The oldest entry is addressed every cycle, whether or not a block leaves, so that at
  // D = 128 the entry is read one edge before the arriving block overwrites it. The
  // oldest entry lies D behind the next free one, which is write_addr plus the block
  // that the last edge accepted.
  logic [6:0] oldest;
  logic [6:0] oldest_after;
  logic [6:0] read_addr;
  logic       read_bank;

  assign oldest = write_addr - depth_q[6:0];
  assign oldest_after = oldest + 7'd1;
  assign read_addr = write_valid ? oldest_after : oldest;

  always_ff @(posedge clk) begin
    read_bank <= read_addr[6];
  end

  // MACROS
  logic        bank0_write;
  logic        bank1_write;
  logic [63:0] bank0_lo_data;
  logic [63:0] bank0_hi_data;
  logic [63:0] bank1_lo_data;
  logic [63:0] bank1_hi_data;

  assign bank0_write = write_valid && !write_addr[6];
  assign bank1_write = write_valid && write_addr[6];

  fdeq_rf64x64 u_b0_lo (
    .rclk(clk),
    .wclk(clk),
    .ren_in(1'b1),
    .raddr_in(read_addr[5:0]),
    .rdata_out(bank0_lo_data),
    .wen_in(bank0_write),
    .waddr_in(write_addr[5:0]),
    .wdata_in({24'd0, write_entry[39:0]}),
    .wmask_in({64{1'b1}})
  );

  fdeq_rf64x64 u_b0_hi (
    .rclk(clk),
    .wclk(clk),
    .ren_in(1'b1),
    .raddr_in(read_addr[5:0]),
    .rdata_out(bank0_hi_data),
    .wen_in(bank0_write),
    .waddr_in(write_addr[5:0]),
    .wdata_in({24'd0, write_entry[79:40]}),
    .wmask_in({64{1'b1}})
  );

  fdeq_rf64x64 u_b1_lo (
    .rclk(clk),
    .wclk(clk),
    .ren_in(1'b1),
    .raddr_in(read_addr[5:0]),
    .rdata_out(bank1_lo_data),
    .wen_in(bank1_write),
    .waddr_in(write_addr[5:0]),
    .wdata_in({24'd0, write_entry[39:0]}),
    .wmask_in({64{1'b1}})
  );

  fdeq_rf64x64 u_b1_hi (
    .rclk(clk),
    .wclk(clk),
    .ren_in(1'b1),
    .raddr_in(read_addr[5:0]),
    .rdata_out(bank1_hi_data),
    .wen_in(bank1_write),
    .waddr_in(write_addr[5:0]),
    .wdata_in({24'd0, write_entry[79:40]}),
    .wmask_in({64{1'b1}})
  );

  // FILL COUNT
  // The count also runs one edge late, so the fill state before an edge is
  // formed from registers and in_valid only gates the leave decision. The
  // depth is registered at the port, and a change clears the count one edge
  // later. Depth only changes while no block arrives, so the extra edge is
  // never seen in the output.
  logic [7:0] depth_last;
  logic [7:0] fill_count;         // blocks stored before the last edge, up to D
  logic       count_at_depth;
  logic       count_below_depth;
  logic       count_two_below;
  logic       one_short;
  logic       count_pending;      // a block accepted at the last edge, to be counted
  logic       full;
  logic       restart;
  logic       leave;

  assign count_at_depth = fill_count == depth_q;
  assign count_below_depth = fill_count == depth_q - 8'd1;
  assign count_two_below = fill_count == depth_q - 8'd2;
  assign full = count_at_depth || (count_below_depth && count_pending);
  assign one_short = (count_below_depth && !count_pending) || (count_two_below && count_pending);
  assign restart = clear || depth_q != depth_last;

  always_ff @(posedge clk) begin
    depth_q <= cfg_depth;
    depth_last <= depth_q;
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      fill_count <= '0;
    end else if (count_pending && !count_at_depth) begin
      fill_count <= fill_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      count_pending <= 1'b0;
      leave <= 1'b0;
    end else begin
      count_pending <= in_valid && !full;
      leave <= in_valid && full;
    end
  end

  always_ff @(posedge clk) begin
    if (restart || cfg_depth != depth_q) begin
      filled <= 1'b0;
    end else begin
      filled <= full || (one_short && in_valid);
    end
  end

  // READ REGISTER
  logic [79:0] read_entry;

  always_ff @(posedge clk) begin
    if (read_bank) begin
      read_entry <= {bank1_hi_data[39:0], bank1_lo_data[39:0]};
    end else begin
      read_entry <= {bank0_hi_data[39:0], bank0_lo_data[39:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= leave;
    end
  end

  assign read_data = read_entry[71:0];

  // PARITY CHECK
  logic [7:0] parity_fail;

  for (genvar group = 0; group < 8; group++) begin : g_check
    assign parity_fail[group] = ^{read_entry[72+group], read_entry[9*group +: 9]};
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      par_err <= 1'b0;
    end else begin
      par_err <= read_valid && (|parity_fail);
    end
  end

endmodule
