// Command sources onto the two row command buses: installs, leaf responses and refills.
module rtu_command_select
  import rtu_pkg::*;
(
  // LEAF RESPONSES
  input  logic hit_valid,
  input  logic hit_crowded,
  input  logic [TILE_BITS-1:0] hit_tile,
  input  logic [SLOT_BITS-1:0] hit_slot,
  input  logic hit_gen,
  input  logic [65:0] hit_data,
  output logic hit_pop,

  // REFILLS
  input  logic refill_valid,
  input  logic [TILE_BITS-1:0] refill_tile,
  input  logic [SLOT_BITS-1:0] refill_slot,
  input  logic refill_gen,
  input  logic [39:0] refill_data,
  output logic refill_pop,

  // INSTALLS
  input  logic install_valid,
  input  logic install_second,
  input  logic install_row,
  input  logic [ROW_INDEX_BITS-1:0] install_index,
  input  logic [SLOT_BITS-1:0] install_slot,
  input  logic [CMD_DATA_BITS-1:0] install_data,
  output logic install_grant,

  // ROW COMMAND BUSES
  output logic [ROWS-1:0] command_load,
  output logic [ROWS-1:0][ROW_TILES-1:0] command_target,
  output logic [ROWS-1:0][1:0] command_kind,
  output logic [ROWS-1:0][SLOT_BITS-1:0] command_slot,
  output logic [ROWS-1:0] command_gen,
  output logic [ROWS-1:0][CMD_DATA_BITS-1:0] command_data
);

  logic hit_row;
  logic refill_row;
  logic [ROW_INDEX_BITS-1:0] hit_index;
  logic [ROW_INDEX_BITS-1:0] refill_index;

  assign hit_row = (hit_tile >= TILE_BITS'(ROW_TILES));
  assign refill_row = (refill_tile >= TILE_BITS'(ROW_TILES));
  assign hit_index = hit_row ? ROW_INDEX_BITS'(hit_tile - TILE_BITS'(ROW_TILES)) : ROW_INDEX_BITS'(hit_tile);
  assign refill_index = refill_row ? ROW_INDEX_BITS'(refill_tile - TILE_BITS'(ROW_TILES)) : ROW_INDEX_BITS'(refill_tile);

  // PRIORITY PER ROW
  // An install's second beat owns its row, then leaf responses, refills and first beats. A
  // first beat waits while the response queue is nearly full, so the queue never overflows.
  logic [ROWS-1:0] take_second;
  logic [ROWS-1:0] take_hit;
  logic [ROWS-1:0] take_refill;
  logic [ROWS-1:0] take_first;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      take_second[r] = install_second && (install_row == r[0]);
      take_hit[r] = !take_second[r] && hit_valid && (hit_row == r[0]);
      take_refill[r] = !take_second[r] && !take_hit[r] && refill_valid && (refill_row == r[0]);
      take_first[r] = !take_second[r] && !take_hit[r] && !take_refill[r] && install_valid && !hit_crowded && (install_row == r[0]);
    end
  end

  assign hit_pop = |take_hit;
  assign refill_pop = |take_refill;
  assign install_grant = |take_first;

  // COMMAND FIELDS
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      command_load[r] = take_second[r] || take_hit[r] || take_refill[r] || take_first[r];
      command_target[r] = '0;
      if (take_hit[r]) begin
        command_target[r][hit_index] = 1'b1;
        command_kind[r] = CMD_LEAF_RESPONSE;
        command_slot[r] = hit_slot;
        command_gen[r] = hit_gen;
        command_data[r] = CMD_DATA_BITS'(hit_data);
      end else if (take_refill[r]) begin
        command_target[r][refill_index] = 1'b1;
        command_kind[r] = CMD_REFILL;
        command_slot[r] = refill_slot;
        command_gen[r] = refill_gen;
        command_data[r] = CMD_DATA_BITS'(refill_data);
      end else begin
        command_target[r][install_index] = take_second[r] || take_first[r];
        command_kind[r] = take_second[r] ? CMD_INSTALL1 : CMD_INSTALL0;
        command_slot[r] = install_slot;
        command_gen[r] = 1'b0;
        command_data[r] = install_data;
      end
    end
  end

endmodule
