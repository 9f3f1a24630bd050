// Directed rounding of a truncated significand onto the bf16 grid of normals, zero and infinities.
module rtu_bf16_round (
  input  logic sign,
  input  logic signed [9:0] exponent,  // biased, of the leading significand bit
  input  logic [6:0] mantissa,         // fraction bits below the leading one, truncated
  input  logic inexact,                // nonzero bits below the mantissa
  input  logic zero,                   // exact zero result
  output logic [15:0] round_down,
  output logic [15:0] round_up
);

  logic underflow;
  logic overflow;
  logic away;
  logic [14:0] magnitude_truncated;
  logic [14:0] magnitude_next;
  logic [14:0] magnitude_away;

  // RANGE
  assign underflow = exponent <= 10'sd0;
  assign overflow = exponent >= 10'sd255;

  // TRUNCATED AND NEXT MAGNITUDES
  // The magnitude above a result below 2^-126 is the smallest normal, not a subnormal.
  always_comb begin
    if (underflow) begin
      magnitude_truncated = 15'h0000;
      magnitude_next = 15'h0080;
    end else if (overflow) begin
      magnitude_truncated = 15'h7f7f;
      magnitude_next = 15'h7f80;
    end else begin
      magnitude_truncated = {exponent[7:0], mantissa};
      magnitude_next = {exponent[7:0], mantissa} + 15'd1;
    end
  end

  assign away = inexact | underflow | overflow;
  assign magnitude_away = away ? magnitude_next : magnitude_truncated;

  // DIRECTED RESULTS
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

endmodule
