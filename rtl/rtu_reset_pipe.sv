// Reset registered at the port and pipelined to each region of the top and to each tile.
module rtu_reset_pipe
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic west_rst_n,   // node buffer, bank arbiter, miss and fill queues
  output logic spine_rst_n,  // spine rows
  output logic east_rst_n,   // dispatch, ray state, leaf, hit, spill and results
  output logic [TILES-1:0] tile_rst_n,
  output logic tiles_ready,  // top and tiles out of reset from the next edge, unless rst_n falls
  output logic reset_active
);

  // Stage s holds rst_n as sampled s cycles before stage 0. The tile registers its reset once
  // more, so its registers are reset at the edges that sample the last stage low.
  localparam int STAGES = RESET_CYCLES;
  localparam int REGIONS = 3;
  localparam int WEST = 0;
  localparam int SPINE = 1;
  localparam int EAST = 2;

  // REGION PIPELINES
  // Each region samples rst_n with a pipeline of its own, so that its reset tree starts near its
  // registers and not at the port. The pipelines are identical and are kept apart in synthesis.
  logic [REGIONS-1:0][STAGES-1:0] stage_q;

  for (genvar g = 0; g < REGIONS; g++) begin : g_region
    (* keep *)
    always_ff @(posedge clk) begin
      stage_q[g][0] <= rst_n;
      for (int s = 1; s < STAGES; s++) begin
        stage_q[g][s] <= stage_q[g][s-1];
      end
    end
  end

  // ONE REGISTER PER TILE
  // Kept apart as well, so that each stands beside its own tile rather than one register driving all twelve.
  logic [TILES-1:0] tile_q;

  for (genvar i = 0; i < TILES; i++) begin : g_tile
    (* keep *)
    always_ff @(posedge clk) begin
      tile_q[i] <= stage_q[SPINE][STAGES-3];
    end
  end

  // The top enters reset with the first stage and leaves it with the tiles. A tile keeps running
  // for a few cycles after the top has seen rst_n low, and its requests, messages and credits from
  // that time must not reach a top that is already out of reset.
  assign west_rst_n = &stage_q[WEST];
  assign spine_rst_n = &stage_q[SPINE];
  assign east_rst_n = &stage_q[EAST];
  assign tile_rst_n = tile_q;
  assign tiles_ready = &stage_q[EAST][STAGES-2:0];
  assign reset_active = !(&stage_q[SPINE]);

endmodule
