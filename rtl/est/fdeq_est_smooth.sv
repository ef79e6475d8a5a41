// One-cycle recursive smoother for one real part of a coupling estimate.
module fdeq_est_smooth (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               update,
  input  logic [2:0]         mu,
  input  logic signed [15:0] estimate,
  output logic signed [15:0] smoothed
);

  logic [2:0]         mu_local;
  logic signed [23:0] target;
  logic signed [23:0] state;       // seven extra fraction bits
  logic signed [23:0] error;
  logic signed [23:0] step;
  logic signed [23:0] next_state;

  // SHIFT SETTING
  // The setting is registered beside each smoother because its source sits at
  // the register port, too far away to reach the update adder in the same cycle.
  always_ff @(posedge clk) begin
    mu_local <= mu;
  end

  // STATE UPDATE
  // The state is held half an output LSB above the smoothed value, so rounding
  // to 16 bits is a plain slice and the output register has no adder before it.
  // The state never leaves the range of the scaled estimate, so 24 bits hold
  // the difference as well as the sum.
  assign target = {estimate[15], estimate, 7'b1000000};
  assign error = target - state;
  assign step = error >>> mu_local;
  assign next_state = state + step;

  always_ff @(posedge clk) begin
    if (!rst_n)
      state <= 24'sd64;
    else if (update)
      state <= next_state;
  end

  assign smoothed = state[22:7];

endmodule
