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
  logic [6:0] next_block;         // entry of the next accepted block
  logic [6:0] next_block_d;

  assign clear = !rst_n || !cfg_rst_n;

  // WRITE POINTER
  always_comb begin
    if (!rst_n) begin
      next_block_d = '0;
    end else begin
      next_block_d = next_block + {6'd0, in_valid};
    end
  end

  always_ff @(posedge clk) begin
    next_block <= next_block_d;
  end

  // PARITY INJECTION ARM
  logic inject_arm;

  always_ff @(posedge clk) begin
    if (clear) begin
      inject_arm <= 1'b0;
    end else if (cfg_par_inject) begin
      inject_arm <= 1'b1;
    end else if (in_valid) begin
      inject_arm <= 1'b0;
    end
  end

  // INPUT REGISTER
  logic        write_valid;
  logic [71:0] write_data;
  logic [6:0]  write_addr;
  logic        write_inject;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= in_data;
    write_addr <= next_block;
    write_inject <= inject_arm && in_valid;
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
  // D = 128 the entry is read one edge before the arriving block overwrites it.
  logic [6:0] read_addr;
  logic       read_bank;

  always_ff @(posedge clk) begin
    read_addr <= next_block_d - cfg_depth[6:0];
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
  logic [7:0] depth_q;
  logic [7:0] fill_count;
  logic [7:0] fill_count_d;
  logic       full;
  logic       restart;
  logic       leave;

  assign full = fill_count == cfg_depth;
  assign restart = clear || cfg_depth != depth_q;

  always_comb begin
    if (restart) begin
      fill_count_d = '0;
    end else if (in_valid && !full) begin
      fill_count_d = fill_count + 8'd1;
    end else begin
      fill_count_d = fill_count;
    end
  end

  always_ff @(posedge clk) begin
    depth_q <= cfg_depth;
    fill_count <= fill_count_d;
    filled <= fill_count_d == cfg_depth;
    leave <= in_valid && full && !restart;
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
