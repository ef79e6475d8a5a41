// Alignment buffer at a held depth with free traffic and resets.
module buffer_read_write (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  input  logic        in_valid,
  input  logic [71:0] in_data,
  input  logic        cfg_par_inject
);

  // DEPTH
  (* anyconst *) logic [7:0] depth;

  always_comb begin
    assume (depth >= 8'd16 && depth <= 8'd128);
`ifdef EXCLUDED_DEPTH
    assume (depth != `EXCLUDED_DEPTH);
`endif
  end

  // BUFFER
  fdeq_part_buffer u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .cfg_depth(depth),
    .cfg_par_inject(cfg_par_inject),
    .read_valid(),
    .read_data(),
    .par_err(),
    .filled()
  );

endmodule
