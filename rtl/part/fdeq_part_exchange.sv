// Neighbour bin exchange between the buffer read and the neighbour register.
module fdeq_part_exchange #(
  parameter int SPAN = fdeq_pkg::SPAN
) (
  input  logic                                         clk,
  input  logic [24*fdeq_pkg::BINS-1:0]                 read_data,
  output logic [24*SPAN-1:0]                           west_out,
  output logic [24*SPAN-1:0]                           east_out,
  input  logic [24*SPAN-1:0]                           west_in,
  input  logic [24*SPAN-1:0]                           east_in,
  output logic [fdeq_pkg::BINS+2*SPAN-1:0][23:0]       near_bins  // west first, one bin a word
);

  localparam int BINS = fdeq_pkg::BINS;
  localparam int STAGES = fdeq_pkg::LINK_STAGES;

  // EXCHANGE REGISTER
  logic [24*BINS-1:0] exchange;

  always_ff @(posedge clk) begin
    exchange <= read_data;
  end

  assign west_out = exchange[24*SPAN-1:0];
  assign east_out = exchange[24*BINS-1 -: 24*SPAN];

  // LOCAL DELAY
  // Own bins wait as many stages as the link registers between partitions, so that every
  // bin of a sum comes from one transform.
  logic [STAGES-1:0][24*BINS-1:0] local_delay;

  always_ff @(posedge clk) begin
    local_delay[0] <= exchange;
    for (int stage = 1; stage < STAGES; stage++) begin
      local_delay[stage] <= local_delay[stage-1];
    end
  end

  // NEIGHBOUR REGISTER
  always_ff @(posedge clk) begin
    near_bins <= {east_in, local_delay[STAGES-1], west_in};
  end

endmodule
