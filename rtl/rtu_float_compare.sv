// Order of two FP32 values, with -0 equal to +0 and no NaN expected.
module rtu_float_compare #(
  parameter int A_BITS = 32   // a holds the upper bits of its FP32 word (16 for bf16)
) (
  input  logic [A_BITS-1:0] a,
  input  logic [31:0]       b,
  output logic              less,
  output logic              equal
);

  logic [31:0] a_word;

  logic a_negative;
  logic b_negative;
  logic magnitude_less;
  logic magnitude_equal;

  assign a_word = 32'(a) << (32 - A_BITS);

  // A zero of either sign orders as +0
  assign a_negative = a_word[31] & (a_word[30:0] != 31'd0);
  assign b_negative = b[31] & (b[30:0] != 31'd0);
  assign magnitude_less = a_word[30:0] < b[30:0];
  assign magnitude_equal = a_word[30:0] == b[30:0];

  assign equal = magnitude_equal & (a_negative == b_negative);

  always_comb begin
    case ({a_negative, b_negative})
      2'b00: less = magnitude_less;
      2'b01: less = 1'b0;
      2'b10: less = 1'b1;
      default: less = !magnitude_less & !magnitude_equal;
    endcase
  end

endmodule
