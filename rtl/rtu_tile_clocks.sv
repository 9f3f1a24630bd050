// Tile clock gates with their enables registered in the top.
module rtu_tile_clocks
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic reset_active,
  input  logic scan_en,
  input  logic [TILES-1:0] tile_busy,
  input  logic [TILES-1:0] tile_reserved,  // a slot of the tile holds a ray
  output logic [TILES-1:0] tile_clk
);

  // The enable rises with the slot reservation, which dispatch makes two cycles ahead of the
  // install, and is held by the tile's busy until its last credit has come back.
  logic [TILES-1:0] enable_q;

  always_ff @(posedge clk) begin
    enable_q <= {TILES{reset_active}} | tile_busy | tile_reserved;
  end

  for (genvar i = 0; i < TILES; i++) begin : g_gate
    rtu_clock_gate u_gate (
      .clk(clk),
      .enable(enable_q[i]),
      .scan_en(scan_en),
      .gated_clk(tile_clk[i])
    );
  end

endmodule
