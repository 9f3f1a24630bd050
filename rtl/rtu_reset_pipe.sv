// Reset registered at the port and pipelined to the top and to each tile.
module rtu_reset_pipe
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic top_rst_n,
  output logic [TILES-1:0] tile_rst_n,
  output logic tiles_ready,  // top and tiles out of reset from the next edge, unless rst_n falls
  output logic reset_active
);

  // Stage s holds rst_n as sampled s cycles before stage 0. The tile registers its reset once
  // more, so its registers are reset at the edges that sample the last stage low.
  localparam int STAGES = RESET_CYCLES;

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
    tile_q <= {TILES{stage_q[STAGES-3]}};
  end

  // The top enters reset with the first stage and leaves it with the tiles. A tile keeps running
  // for a few cycles after the top has seen rst_n low, and its requests, messages and credits from
  // that time must not reach a top that is already out of reset.
  assign top_rst_n = &stage_q;
  assign tile_rst_n = tile_q;
  assign tiles_ready = &stage_q[STAGES-2:0];
  assign reset_active = !(&stage_q);

endmodule
