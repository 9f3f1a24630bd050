// Clock gate wrapper around the kit's integrated clock gate cell.
module rtu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,  // bypasses the enable
  output logic gated_clk
);

  ICGx4_ASAP7_75t_R u_icg (
    .GCLK(gated_clk),
    .ENA(enable),
    .SE(scan_en),
    .CLK(clk)
  );

endmodule
