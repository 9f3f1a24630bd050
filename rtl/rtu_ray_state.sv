// Ray-state memory: one full-precision record per slot at address {tile, slot}.
module rtu_ray_state
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // DISPATCH WRITE
  input  logic write_request,
  output logic write_grant,
  input  logic [TILE_BITS+SLOT_BITS-1:0] write_address,
  input  logic [RAY_STATE_BITS-1:0] write_data,

  // LEAF READ
  input  logic read_request,
  output logic read_grant,
  input  logic [TILE_BITS+SLOT_BITS-1:0] read_address,
  output logic [RAY_STATE_BITS-1:0] read_data  // the cycle after the grant
);

  // PORT ARBITRATION
  // Writes and reads alternate when both wait, so neither dispatch nor leaves can be held off.
  logic prefer_write_q;

  assign write_grant = write_request && (!read_request || prefer_write_q);
  assign read_grant = read_request && !write_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_write_q <= 1'b0;
    end else if (write_request && read_request) begin
      prefer_write_q <= !prefer_write_q;
    end
  end

  // SRAMS
  logic [TILE_BITS+SLOT_BITS-1:0] address;

  assign address = write_grant ? write_address : read_address;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    rtu_sram_128x64 u_sram (
      .clk(clk),
      .select(write_grant || read_grant),
      .write(write_grant),
      .address(address),
      .write_data(write_data[64*m +: 64]),
      .read_data(read_data[64*m +: 64])
    );
  end

endmodule
