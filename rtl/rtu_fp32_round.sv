// FP32 value rounded down and up onto the bf16 grid.
module rtu_fp32_round (
  input  logic [31:0] value,         // subnormals already flushed
  output logic [15:0] round_down,
  output logic [15:0] round_up
);

  logic infinite;
  logic [15:0] finite_down;
  logic [15:0] finite_up;

  assign infinite = value[30:23] == 8'hff;

  rtu_bf16_round rounding (
    .sign(value[31]),
    .exponent($signed({2'b00, value[30:23]})),
    .mantissa(value[22:16]),
    .inexact(value[15:0] != 16'd0),
    .zero(value[30:23] == 8'd0),
    .round_down(finite_down),
    .round_up(finite_up)
  );

  assign round_down = infinite ? value[31:16] : finite_down;
  assign round_up = infinite ? value[31:16] : finite_up;

endmodule
