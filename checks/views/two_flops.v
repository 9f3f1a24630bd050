// Two scan flops on one chain, for the self-test of the timing views' scan input check.
module two_flops (
  input        clk,
  input        scan_en,
  input  [1:0] scan_in,
  input        data_in,
  output       data_out,
  output       scan_out
);
  wire first_n;
  wire second_n;
  wire enable;

  BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en), .Y(enable));
  SDFHx1_ASAP7_75t_R first (.CLK(clk), .D(data_in), .SE(enable), .SI(scan_in[0]), .QN(first_n));
  SDFHx1_ASAP7_75t_R second (.CLK(clk), .D(first_n), .SE(enable), .SI(scan_in[1]), .QN(second_n));
  INVx1_ASAP7_75t_R data_inverter (.A(second_n), .Y(data_out));
  BUFx2_ASAP7_75t_R scan_buffer (.A(first_n), .Y(scan_out));
endmodule
