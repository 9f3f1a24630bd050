// One axis of the reciprocal: restoring division of one by the significand, one quotient bit per step.
module rtu_reciprocal_axis (
  input  logic clk,
  input  logic load,
  input  logic step,
  input  logic [31:0] component,     // FP32 direction component
  output logic [15:0] inverse_down,  // valid after eight steps
  output logic [15:0] inverse_up
);

  logic sign_q;
  logic zero_q;                      // zero or subnormal component
  logic infinite_q;
  logic [7:0] exponent_q;
  logic [22:0] fraction_q;
  logic [24:0] remainder_q;          // two integer bits, 23 fraction bits
  logic [6:0] quotient_q;            // weights 2^-2 to 2^-8
  logic [25:0] trial;

  // QUOTIENT STEP
  assign trial = {1'b0, remainder_q} - {2'b01, fraction_q};

  // The remainder starts at 2, the partial remainder after the 2^0 quotient bit, which
  // is zero for every significand above 1. A significand of exactly 1 is handled at the end.
  always_ff @(posedge clk) begin
    if (load) begin
      sign_q <= component[31];
      zero_q <= component[30:23] == 8'd0;
      infinite_q <= component[30:23] == 8'hff;
      exponent_q <= component[30:23];
      fraction_q <= component[22:0];
      remainder_q <= {2'b10, 23'd0};
      quotient_q <= 7'd0;
    end else if (step) begin
      remainder_q <= trial[25] ? {remainder_q[23:0], 1'b0} : {trial[23:0], 1'b0};
      quotient_q <= {quotient_q[5:0], !trial[25]};
    end
  end

  // ROUNDING
  logic power_of_two;
  logic signed [9:0] exponent;
  logic [15:0] round_down;
  logic [15:0] round_up;

  assign power_of_two = fraction_q == 23'd0;
  assign exponent = power_of_two ? 10'sd254 - $signed({2'b00, exponent_q}) : 10'sd253 - $signed({2'b00, exponent_q});

  rtu_bf16_round rounding (
    .sign(sign_q),
    .exponent(exponent),
    .mantissa(power_of_two ? 7'd0 : quotient_q),
    .inexact(!power_of_two && remainder_q != 25'd0),
    .zero(1'b0),
    .round_down(round_down),
    .round_up(round_up)
  );

  // Both inverses carry the sign of the component, zeros included, since the box tester
  // takes the direction sign from the inverse rounded down.
  always_comb begin
    if (zero_q) begin
      inverse_down = {sign_q, 15'h7f80};
      inverse_up = {sign_q, 15'h7f80};
    end else if (infinite_q) begin
      inverse_down = {sign_q, 15'h0000};
      inverse_up = {sign_q, 15'h0000};
    end else begin
      inverse_down = {sign_q, round_down[14:0]};
      inverse_up = {sign_q, round_up[14:0]};
    end
  end

endmodule
