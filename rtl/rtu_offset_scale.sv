// Plane offset times two to the axis scale exponent, exact in bf16.
module rtu_offset_scale (
  input  logic [7:0] offset,
  input  logic [7:0] scale_exponent,  // 1 to 247
  output logic [14:0] magnitude       // bf16 without the sign, +0 for a zero offset
);

  logic [2:0] leading_one;
  logic [7:0] normalized;

  always_comb begin
    leading_one = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (offset[i]) begin
        leading_one = 3'(i);
      end
    end
  end

  assign normalized = offset << (3'd7 - leading_one);
  assign magnitude = (offset == 8'd0) ? 15'd0 : {scale_exponent + {5'd0, leading_one}, normalized[6:0]};

endmodule
