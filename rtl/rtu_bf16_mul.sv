// Plane position times inverse direction in bf16, rounded in one direction over two cycles.
module rtu_bf16_mul #(
  parameter bit ROUND_UP = 1'b0
) (
  input  logic clk,
  input  logic [15:0] plane,
  input  logic [15:0] inverse,
  output logic [15:0] product,      // one cycle after the operands
  output logic invalid              // zero times infinity, with the product
);

  // PRODUCT STAGE
  logic plane_zero;
  logic plane_infinite;
  logic inverse_zero;
  logic inverse_infinite;
  logic [15:0] significand_product;

  assign plane_zero = plane[14:7] == 8'd0;
  assign plane_infinite = plane[14:7] == 8'hff;
  assign inverse_zero = inverse[14:7] == 8'd0;
  assign inverse_infinite = inverse[14:7] == 8'hff;
  assign significand_product = {1'b1, plane[6:0]} * {1'b1, inverse[6:0]};

  // PRODUCT REGISTER
  logic [8:0] product_high_q;       // product bits 15:7
  logic product_low_q;              // product bits 6:0 not all zero
  logic signed [9:0] exponent_q;    // biased, for a product below 2
  logic sign_q;
  logic zero_q;
  logic infinite_q;

  always_ff @(posedge clk) begin
    product_high_q <= significand_product[15:7];
    product_low_q <= significand_product[6:0] != 7'd0;
    exponent_q <= $signed({2'b00, plane[14:7]}) + $signed({2'b00, inverse[14:7]}) - 10'sd127;
    sign_q <= plane[15] ^ inverse[15];
    zero_q <= plane_zero || inverse_zero;
    infinite_q <= plane_infinite || inverse_infinite;
  end

  // NORMALIZE STAGE
  logic [6:0] mantissa;
  logic inexact;
  logic signed [9:0] exponent;

  assign mantissa = product_high_q[8] ? product_high_q[7:1] : product_high_q[6:0];
  assign inexact = product_low_q || (product_high_q[8] && product_high_q[0]);
  assign exponent = exponent_q + $signed({9'd0, product_high_q[8]});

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
  assign truncated = {exponent[7:0], mantissa};
  assign next = truncated + 15'd1;

  always_comb begin
    if (underflow) begin
      magnitude = away ? 15'h0080 : 15'h0000;
    end else if (overflow) begin
      magnitude = away ? 15'h7f80 : 15'h7f7f;
    end else begin
      magnitude = away ? next : truncated;
    end
  end

  // SPECIAL OPERANDS
  // No operand is both zero and infinite, so a zero and an infinity together mean zero times infinity.
  assign invalid = zero_q && infinite_q;

  always_comb begin
    if (zero_q) begin
      product = 16'h0000;
    end else if (infinite_q) begin
      product = {sign_q, 15'h7f80};
    end else begin
      product = {sign_q && magnitude != 15'h0000, magnitude};
    end
  end

endmodule
