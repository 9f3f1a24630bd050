// Scaled offset plus difference in bf16, rounded in one direction over two cycles.
module rtu_bf16_add #(
  parameter bit ROUND_UP = 1'b0
) (
  input  logic clk,
  input  logic [14:0] offset,       // scaled offset, never negative
  input  logic [15:0] difference,   // grid value, +0 for zero, may be infinite
  output logic [15:0] sum           // one cycle after the operands
);

  // ALIGN STAGE
  logic difference_larger;
  logic subtract;
  logic [7:0] offset_exponent;
  logic [7:0] difference_exponent;
  logic [8:0] gap_difference;       // difference exponent minus offset exponent
  logic [8:0] gap_offset;
  logic [7:0] gap;
  logic [7:0] large_exponent;
  logic [7:0] large_significand;
  logic [7:0] small_significand;
  logic [8:0] small_framed;
  logic [8:0] small_shifted;
  logic [8:0] lost_mask;
  logic small_sticky;

  assign offset_exponent = offset[14:7];
  assign difference_exponent = difference[14:7];
  assign subtract = difference[15];

  // Equal magnitudes take the offset as the larger one, so that a cancelling sum is never negative.
  assign difference_larger = difference[14:0] > offset;
  assign gap_difference = {1'b0, difference_exponent} - {1'b0, offset_exponent};
  assign gap_offset = {1'b0, offset_exponent} - {1'b0, difference_exponent};
  assign gap = difference_larger ? gap_difference[7:0] : gap_offset[7:0];
  assign large_exponent = difference_larger ? difference_exponent : offset_exponent;
  assign large_significand = difference_larger ? {difference_exponent != 8'd0, difference[6:0]}
                                               : {offset_exponent != 8'd0, offset[6:0]};
  assign small_significand = difference_larger ? {offset_exponent != 8'd0, offset[6:0]}
                                               : {difference_exponent != 8'd0, difference[6:0]};

  // A sum is framed one place lower than a difference, so that both results lie in [1/2, 2) of the frame.
  assign small_framed = subtract ? {small_significand, 1'b0} : {1'b0, small_significand};
  assign small_shifted = (gap > 8'd8) ? 9'd0 : small_framed >> gap[3:0];

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      lost_mask[i] = (gap > 8'd8) || (i < int'(gap[3:0]));
    end
  end
  assign small_sticky = |(small_framed & lost_mask);

  // ALIGN REGISTER
  logic [7:0] large_significand_q;
  logic [8:0] small_shifted_q;
  logic small_sticky_q;
  logic [7:0] large_exponent_q;
  logic subtract_q;
  logic sign_q;

  always_ff @(posedge clk) begin
    large_significand_q <= large_significand;
    small_shifted_q <= small_shifted;
    small_sticky_q <= small_sticky;
    large_exponent_q <= large_exponent;
    subtract_q <= subtract;
    sign_q <= difference_larger & difference[15];
  end

  // ADD STAGE
  // Frame bit 8 is the leading place of a difference, bit 7 that of a sum.
  logic [8:0] large_framed;
  logic [8:0] total;
  logic [3:0] leading_zeros;
  logic [8:0] normalized;
  logic signed [9:0] exponent;
  logic inexact;

  logic [8:0] small_operand;
  logic carry_in;
  logic [9:0] total_carried;

  // A subtraction adds the complement, with the carry in withheld when bits were lost below the frame.
  // The carry in rides on an extra low bit, so that the sum stays a single adder.
  assign large_framed = subtract_q ? {large_significand_q, 1'b0} : {1'b0, large_significand_q};
  assign small_operand = subtract_q ? ~small_shifted_q : small_shifted_q;
  assign carry_in = subtract_q && !small_sticky_q;
  assign total_carried = {large_framed, 1'b1} + {small_operand, carry_in};
  assign total = total_carried[9:1];

  always_comb begin
    leading_zeros = 4'd9;
    for (int i = 0; i < 9; i++) begin
      if (total[i]) begin
        leading_zeros = 4'(8 - i);
      end
    end
  end

  assign normalized = total << leading_zeros;
  assign exponent = $signed({2'b00, large_exponent_q}) + $signed({9'd0, !subtract_q}) - $signed({6'd0, leading_zeros});
  assign inexact = normalized[0] | small_sticky_q;

  // ROUNDING
  // Truncation and the next grid value are formed side by side and picked by the rounding decision.
  logic underflow;
  logic overflow;
  logic away;
  logic [14:0] truncated;
  logic [14:0] next;
  logic [14:0] magnitude;

  assign underflow = exponent <= 10'sd0;
  assign overflow = exponent >= 10'sd255;
  assign away = (ROUND_UP ? !sign_q : sign_q) && (inexact || underflow || overflow);
  assign truncated = {exponent[7:0], normalized[7:1]};
  assign next = truncated + 15'd1;

  always_comb begin
    if (total == 9'd0) begin
      magnitude = 15'h0000;
    end else if (underflow) begin
      magnitude = away ? 15'h0080 : 15'h0000;
    end else if (overflow) begin
      magnitude = away ? 15'h7f80 : 15'h7f7f;
    end else begin
      magnitude = away ? next : truncated;
    end
  end

  // Zero results are +0 and an infinite difference passes through. Scaled offsets stay below the
  // top exponent, so only an infinite difference leads with it.
  always_comb begin
    if (large_exponent_q == 8'hff) begin
      sum = {sign_q, 15'h7f80};
    end else begin
      sum = {sign_q && magnitude != 15'h0000, magnitude};
    end
  end

endmodule
