// Routes the two rows' merged messages to the leaf, spill and result queues.
module rtu_message_route
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // ROW MESSAGES
  input  logic [ROWS-1:0] message_valid,
  input  logic [ROWS-1:0][2:0] message_kind,
  input  logic [ROWS-1:0][TILE_BITS-1:0] message_tile,
  input  logic [ROWS-1:0][SLOT_BITS-1:0] message_slot,
  input  logic [ROWS-1:0] message_gen,
  input  logic [ROWS-1:0][MSG_KEEP_BITS-1:0] message_data,
  output logic [ROWS-1:0] message_accept,

  // LEAF QUEUE
  output logic leaf_valid,
  input  logic leaf_ready,
  output logic [TILE_BITS-1:0] leaf_tile,
  output logic [SLOT_BITS-1:0] leaf_slot,
  output logic leaf_gen,
  output logic [29:0] leaf_address,
  output logic [31:0] leaf_tmax,
  output logic [7:0] leaf_flags,

  // SPILL QUEUE
  output logic spill_valid,
  input  logic spill_ready,
  output logic spill_refill,
  output logic [TILE_BITS-1:0] spill_tile,
  output logic [SLOT_BITS-1:0] spill_slot,
  output logic spill_gen,
  output logic [7:0] spill_entry,
  output logic [NODE_BITS-1:0] spill_node,
  output logic [15:0] spill_distance,

  // RESULT QUEUE
  output logic result_valid,
  input  logic result_ready,
  output logic result_continuation,
  output logic [MSG_KEEP_BITS-1:0] result_data,

  // FREED SLOT
  output logic free_valid,
  output logic [TILE_BITS-1:0] free_tile,
  output logic [SLOT_BITS-1:0] free_slot
);

  // CLASS PER ROW
  logic [ROWS-1:0] is_leaf;
  logic [ROWS-1:0] is_spill;
  logic [ROWS-1:0] is_result;
  logic [ROWS-1:0] is_unused;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      is_leaf[r] = message_valid[r] && (message_kind[r] == MSG_LEAF);
      is_spill[r] = message_valid[r] && ((message_kind[r] == MSG_SPILL) || (message_kind[r] == MSG_REFILL));
      is_result[r] = message_valid[r] && ((message_kind[r] == MSG_RESULT) || (message_kind[r] == MSG_CONTINUATION));
      is_unused[r] = message_valid[r] && (message_kind[r] > MSG_CONTINUATION);
    end
  end

  // ROW CHOICE PER QUEUE
  // When both rows hold a message for one queue, the rows take turns.
  logic prefer_south_q;
  logic leaf_row;
  logic spill_row;
  logic result_row;

  assign leaf_row = is_leaf[1] && (!is_leaf[0] || prefer_south_q);
  assign spill_row = is_spill[1] && (!is_spill[0] || prefer_south_q);
  assign result_row = is_result[1] && (!is_result[0] || prefer_south_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_south_q <= 1'b0;
    end else begin
      prefer_south_q <= !prefer_south_q;
    end
  end

  assign leaf_valid = (|is_leaf) && leaf_ready;
  assign spill_valid = (|is_spill) && spill_ready;
  assign result_valid = (|is_result) && result_ready;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      message_accept[r] = is_unused[r]
                          || (leaf_valid && (leaf_row == r[0]) && is_leaf[r])
                          || (spill_valid && (spill_row == r[0]) && is_spill[r])
                          || (result_valid && (result_row == r[0]) && is_result[r]);
    end
  end

  // LEAF FIELDS
  assign leaf_tile = message_tile[leaf_row];
  assign leaf_slot = message_slot[leaf_row];
  assign leaf_gen = message_gen[leaf_row];
  assign leaf_address = message_data[leaf_row][29:0];
  assign leaf_tmax = message_data[leaf_row][63:32];
  assign leaf_flags = message_data[leaf_row][71:64];

  // SPILL FIELDS
  assign spill_refill = (message_kind[spill_row] == MSG_REFILL);
  assign spill_tile = message_tile[spill_row];
  assign spill_slot = message_slot[spill_row];
  assign spill_gen = message_gen[spill_row];
  assign spill_entry = message_data[spill_row][47:40];
  assign spill_node = message_data[spill_row][23:0];
  assign spill_distance = message_data[spill_row][39:24];

  // RESULT FIELDS
  assign result_continuation = (message_kind[result_row] == MSG_CONTINUATION);
  assign result_data = message_data[result_row];

  assign free_valid = result_valid && !result_continuation;
  assign free_tile = message_tile[result_row];
  assign free_slot = message_slot[result_row];

endmodule
