// Reset registered at the port and pipelined to the top and to each tile.
module rtu_reset_pipe
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic top_rst_n,
  output logic [TILES-1:0] tile_rst_n,
  output logic tiles_ready,  // every tile register has left reset
  output logic reset_active
);

  // The tile registers its reset once more, so the chain here is one stage short of RESET_CYCLES.
  localparam int STAGES = RESET_CYCLES - 1;

  logic [STAGES-1:0] stage_q;
  logic [TILES-1:0] tile_q;

  always_ff @(posedge clk) begin
    stage_q[0] <= rst_n;
    for (int s = 1; s < STAGES; s++) begin
      stage_q[s] <= stage_q[s-1];
    end
  end

  // ONE REGISTER PER TILE
  always_ff @(posedge clk) begin
    tile_q <= {TILES{stage_q[STAGES-2]}};
  end

  assign top_rst_n = stage_q[0];
  assign tile_rst_n = tile_q;
  assign tiles_ready = stage_q[STAGES-1];
  assign reset_active = !(&stage_q);

endmodule
