// FP32 base minus origin, exact, rounded down and up onto the bf16 grid over two cycles.
module rtu_fp_diff (
  input  logic clk,
  input  logic hold_load,            // loads the rounded pair, which is then held
  input  logic [31:0] base,
  input  logic [31:0] origin,
  output logic [15:0] difference_down,
  output logic [15:0] difference_up
);

  // OPERANDS
  // Subnormal operands count as zeros. Equal signs make the difference a subtraction of magnitudes.
  logic [7:0] base_exponent;
  logic [7:0] origin_exponent;
  logic [23:0] base_significand;
  logic [23:0] origin_significand;
  logic subtract;

  assign base_exponent = base[30:23];
  assign origin_exponent = origin[30:23];
  assign base_significand = (base_exponent == 8'd0) ? 24'd0 : {1'b1, base[22:0]};
  assign origin_significand = (origin_exponent == 8'd0) ? 24'd0 : {1'b1, origin[22:0]};
  assign subtract = base[31] == origin[31];

  // FAR PATH ALIGNMENT
  // The operand with the larger exponent leads. A sum is framed one place lower than a difference,
  // so that every far result has its leading one in frame bit 24 or 23.
  logic [8:0] gap_base;              // base exponent minus origin exponent
  logic [8:0] gap_origin;
  logic origin_larger;
  logic [7:0] gap;
  logic [7:0] large_exponent;
  logic [23:0] large_significand;
  logic [23:0] small_significand;
  logic [24:0] small_framed;
  logic [24:0] small_shifted;
  logic [24:0] lost_mask;
  logic small_sticky;

  assign gap_base = {1'b0, base_exponent} - {1'b0, origin_exponent};
  assign gap_origin = {1'b0, origin_exponent} - {1'b0, base_exponent};
  assign origin_larger = gap_base[8];
  assign gap = origin_larger ? gap_origin[7:0] : gap_base[7:0];
  assign large_exponent = origin_larger ? origin_exponent : base_exponent;
  assign large_significand = origin_larger ? origin_significand : base_significand;
  assign small_significand = origin_larger ? base_significand : origin_significand;

  assign small_framed = subtract ? {small_significand, 1'b0} : {1'b0, small_significand};
  assign small_shifted = (gap > 8'd24) ? 25'd0 : small_framed >> gap[4:0];

  always_comb begin
    for (int i = 0; i < 25; i++) begin
      lost_mask[i] = (gap > 8'd24) || (i < int'(gap[4:0]));
    end
  end
  assign small_sticky = |(small_framed & lost_mask);

  // CLOSE PATH DIFFERENCE
  // Exponents at most one apart under subtraction: both orders are subtracted at once, so that the
  // non-negative one is picked without a magnitude compare. Frame bit 24 has the larger exponent.
  logic odd_gap;
  logic close;
  logic [25:0] base_minus_origin;
  logic [25:0] origin_minus_base;
  logic close_base;                  // base magnitude is the larger
  logic [24:0] close_value;

  assign odd_gap = base_exponent[0] ^ origin_exponent[0];
  assign close = subtract && gap[7:1] == 7'd0;
  assign base_minus_origin = {1'b0, base_significand, 1'b0}
                           - (odd_gap ? {2'b00, origin_significand} : {1'b0, origin_significand, 1'b0});
  assign origin_minus_base = {1'b0, origin_significand, 1'b0}
                           - (odd_gap ? {2'b00, base_significand} : {1'b0, base_significand, 1'b0});
  assign close_base = odd_gap ? !origin_larger : !base_minus_origin[25];
  assign close_value = close_base ? base_minus_origin[24:0] : origin_minus_base[24:0];

  // ALIGN REGISTER
  logic [23:0] large_significand_q;
  logic [24:0] small_shifted_q;
  logic small_sticky_q;
  logic [7:0] large_exponent_q;
  logic subtract_q;
  logic far_sign_q;
  logic close_q;
  logic [24:0] close_value_q;
  logic close_sign_q;

  always_ff @(posedge clk) begin
    large_significand_q <= large_significand;
    small_shifted_q <= small_shifted;
    small_sticky_q <= small_sticky;
    large_exponent_q <= large_exponent;
    subtract_q <= subtract;
    far_sign_q <= origin_larger ? !origin[31] : base[31];
    close_q <= close;
    close_value_q <= close_value;
    close_sign_q <= close_base ? base[31] : !origin[31];
  end

  // FAR PATH SUM
  logic [24:0] large_framed;
  logic [24:0] far_total;
  logic far_high;
  logic [6:0] far_mantissa;
  logic far_inexact;
  logic signed [9:0] far_exponent;

  logic [24:0] small_operand;
  logic carry_in;
  logic [25:0] far_carried;

  // A subtraction adds the complement, with the carry in withheld when bits were lost below the frame.
  // The carry in rides on an extra low bit, so that the sum stays a single adder.
  assign large_framed = subtract_q ? {large_significand_q, 1'b0} : {1'b0, large_significand_q};
  assign small_operand = subtract_q ? ~small_shifted_q : small_shifted_q;
  assign carry_in = subtract_q && !small_sticky_q;
  assign far_carried = {large_framed, 1'b1} + {small_operand, carry_in};
  assign far_total = far_carried[25:1];
  assign far_high = far_total[24];
  assign far_mantissa = far_high ? far_total[23:17] : far_total[22:16];
  assign far_inexact = small_sticky_q || (far_high ? far_total[16:0] != 17'd0 : far_total[15:0] != 16'd0);
  assign far_exponent = $signed({2'b00, large_exponent_q}) + $signed({9'd0, far_high}) - $signed({9'd0, subtract_q});

  // CLOSE PATH NORMALIZATION
  // The close difference is exact, so only its rounding onto eight bits can be inexact.
  logic [4:0] leading_zeros;
  logic [24:0] close_normalized;
  logic signed [9:0] close_exponent;

  always_comb begin
    leading_zeros = 5'd0;
    for (int i = 0; i < 25; i++) begin
      if (close_value_q[i]) begin
        leading_zeros = 5'(24 - i);
      end
    end
  end

  assign close_normalized = close_value_q << leading_zeros;
  assign close_exponent = $signed({2'b00, large_exponent_q}) - $signed({5'd0, leading_zeros});

  // PATH SELECT
  logic zero;
  logic sign;
  logic [6:0] mantissa;
  logic inexact;
  logic signed [9:0] exponent;

  always_comb begin
    if (close_q) begin
      zero = close_value_q == 25'd0;
      sign = close_sign_q;
      mantissa = close_normalized[23:17];
      inexact = close_normalized[16:0] != 17'd0;
      exponent = close_exponent;
    end else begin
      zero = large_exponent_q == 8'd0;
      sign = far_sign_q;
      mantissa = far_mantissa;
      inexact = far_inexact;
      exponent = far_exponent;
    end
  end

  // ROUNDING
  // Truncation and the next grid value are formed side by side. Below 2^-126 the next value is the
  // smallest normal, and beyond the largest finite it is infinity.
  logic underflow;
  logic overflow;
  logic away;
  logic [14:0] truncated;
  logic [14:0] next;
  logic [14:0] magnitude_truncated;
  logic [14:0] magnitude_away;
  logic [15:0] round_down;
  logic [15:0] round_up;

  assign underflow = exponent <= 10'sd0;
  assign overflow = exponent >= 10'sd255;
  assign away = inexact || underflow || overflow;
  assign truncated = {exponent[7:0], mantissa};
  assign next = truncated + 15'd1;

  always_comb begin
    if (underflow) begin
      magnitude_truncated = 15'h0000;
      magnitude_away = 15'h0080;
    end else if (overflow) begin
      magnitude_truncated = 15'h7f7f;
      magnitude_away = 15'h7f80;
    end else begin
      magnitude_truncated = truncated;
      magnitude_away = away ? next : truncated;
    end
  end

  // Zero results are always +0, so that ordering keys of equal values match.
  always_comb begin
    if (zero) begin
      round_down = 16'h0000;
      round_up = 16'h0000;
    end else if (!sign) begin
      round_down = {1'b0, magnitude_truncated};
      round_up = {1'b0, magnitude_away};
    end else begin
      round_down = {1'b1, magnitude_away};
      round_up = underflow ? 16'h0000 : {1'b1, magnitude_truncated};
    end
  end

  // RESULT REGISTER
  always_ff @(posedge clk) begin
    if (hold_load) begin
      difference_down <= round_down;
      difference_up <= round_up;
    end
  end

endmodule
