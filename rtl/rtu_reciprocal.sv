// Inverse direction for dispatch, rounded down and up onto the bf16 grid, three axes in parallel.
module rtu_reciprocal (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  output logic in_ready,
  input  logic [95:0] in_dir,
  output logic out_valid,
  output logic [47:0] out_inv_dn,
  output logic [47:0] out_inv_up
);

  localparam int STEPS = 8;

  logic busy;
  logic [3:0] count;
  logic start;
  logic step;
  logic finish;

  // CONTROL
  assign in_ready = !busy;
  assign start = in_valid && !busy;
  assign step = busy && (count < 4'(STEPS));
  assign finish = busy && (count == 4'(STEPS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= 4'd0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= finish;
      if (start) begin
        busy <= 1'b1;
        count <= 4'd0;
      end else if (busy) begin
        busy <= !finish;
        count <= count + 4'd1;
      end
    end
  end

  // AXES
  logic [2:0][15:0] inverse_down;
  logic [2:0][15:0] inverse_up;

  for (genvar a = 0; a < 3; a++) begin : g_axis
    rtu_reciprocal_axis axis (
      .clk(clk),
      .load(start),
      .step(step),
      .component(in_dir[32*a +: 32]),
      .inverse_down(inverse_down[a]),
      .inverse_up(inverse_up[a])
    );
  end

  // RESULT REGISTERS
  always_ff @(posedge clk) begin
    if (finish) begin
      out_inv_dn <= inverse_down;
      out_inv_up <= inverse_up;
    end
  end

endmodule
