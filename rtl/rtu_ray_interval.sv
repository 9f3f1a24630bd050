// Ray interval bounds on the bf16 grid as ordering keys, and the t-min <= t-max check.
module rtu_ray_interval (
  input  logic [31:0] tmin,
  input  logic [31:0] tmax,
  output logic [15:0] tmin_down_key,
  output logic [15:0] tmin_up_key,
  output logic [15:0] tmax_down_key,
  output logic interval_open
);

  logic [31:0] tmin_flushed;
  logic [31:0] tmax_flushed;
  logic [31:0] tmin_key;
  logic [31:0] tmax_key;
  logic [15:0] tmin_down;
  logic [15:0] tmin_up;
  logic [15:0] tmax_down;
  logic [15:0] tmax_up;

  // Subnormals count as zeros, and both zeros become +0.
  assign tmin_flushed = (tmin[30:23] == 8'd0) ? 32'd0 : tmin;
  assign tmax_flushed = (tmax[30:23] == 8'd0) ? 32'd0 : tmax;

  // EXACT ORDER
  assign tmin_key = tmin_flushed[31] ? ~tmin_flushed : {1'b1, tmin_flushed[30:0]};
  assign tmax_key = tmax_flushed[31] ? ~tmax_flushed : {1'b1, tmax_flushed[30:0]};
  assign interval_open = tmin_key <= tmax_key;

  // GRID BOUNDS
  rtu_fp32_round tmin_round (
    .value(tmin_flushed),
    .round_down(tmin_down),
    .round_up(tmin_up)
  );

  rtu_fp32_round tmax_round (
    .value(tmax_flushed),
    .round_down(tmax_down),
    .round_up(tmax_up)
  );

  assign tmin_down_key = tmin_down[15] ? ~tmin_down : {1'b1, tmin_down[14:0]};
  assign tmin_up_key = tmin_up[15] ? ~tmin_up : {1'b1, tmin_up[14:0]};
  assign tmax_down_key = tmax_down[15] ? ~tmax_down : {1'b1, tmax_down[14:0]};

endmodule
