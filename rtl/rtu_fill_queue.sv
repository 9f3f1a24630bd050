// Fill queue: node words from the L1, registered at the port and queued in arrival order.
module rtu_fill_queue
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // FILL PORT
  input  logic l1_fill_valid,
  input  logic [31:0] l1_fill_tag,
  input  logic [511:0] l1_fill_data,

  // HEAD
  input  logic fill_pop,
  output logic head_valid,
  output logic head_row,
  output logic [ROW_INDEX_BITS-1:0] head_index,
  output logic [SLOT_INDEX_BITS-1:0] head_slot,
  output logic head_gen,
  output logic [NODE_BITS-1:0] head_node,
  output logic [NODE_DATA_BITS-1:0] head_data,

  output logic fill_idle
);

  // PORT REGISTER
  // Only the tag and the 440 node bits that the tiles use are kept. The rest of the word is reserved or
  // rewritten on the way into the bank. Fills that arrive while the block is in reset are dropped.
  // The tag and word load in every cycle and are read only with the valid bit. An enable from l1_fill_valid
  // would fan out to all 472 flops within the port's input budget.
  logic port_valid_q;
  logic [31:0] port_tag_q;
  logic [NODE_DATA_BITS-1:0] port_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= l1_fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_tag_q <= l1_fill_tag;
    port_data_q <= {l1_fill_data[447:128], l1_fill_data[119:0]};
  end

  // QUEUE
  // The queue needs no space check, because each fill holds the entry that its request reserved until the
  // fill is popped. fill_pop comes from the bank arbiter, 270 um east, and reaches the head registers through the
  // queue's last multiplexer (rtu_fifo, section NEXT HEAD).
  logic [NODE_DATA_BITS+31:0] head_next;
  logic head_load;
  logic empty;

  rtu_fifo #(
    .WIDTH(32 + NODE_DATA_BITS),
    .DEPTH(FILL_DEPTH)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(port_valid_q),
    .push_data({port_tag_q, port_data_q}),
    .pop(fill_pop),
    .head(),
    .head_next(head_next),
    .head_load(head_load),
    .count(),
    .empty(empty),
    .full()
  );

  // HEAD REGISTERS
  // The head's tag is held in a register, with its tile already split into row and index, because the bank
  // arbiter decides on it early in the cycle. The head's word is held as well, so that the bank write and the
  // row crossbar start from a register and not from the queue's read multiplexer.
  logic [31:0] head_tag_next;
  logic [TILE_BITS-1:0] head_tile_next;
  logic head_row_q;
  logic [ROW_INDEX_BITS-1:0] head_index_q;
  logic [SLOT_INDEX_BITS-1:0] head_slot_q;
  logic head_gen_q;
  logic [NODE_BITS-1:0] head_node_q;
  logic [NODE_DATA_BITS-1:0] head_data_q;

  assign head_tag_next = head_next[NODE_DATA_BITS +: 32];
  assign head_tile_next = head_tag_next[TILE_BITS-1:0];

  always_ff @(posedge clk) begin
    head_row_q <= (head_tile_next >= TILE_BITS'(ROW_TILES));
    head_index_q <= (head_tile_next >= TILE_BITS'(ROW_TILES))
                    ? ROW_INDEX_BITS'(head_tile_next - TILE_BITS'(ROW_TILES)) : ROW_INDEX_BITS'(head_tile_next);
    head_slot_q <= head_tag_next[TILE_BITS +: SLOT_INDEX_BITS];
    head_gen_q <= head_tag_next[TILE_BITS + SLOT_BITS];
    head_node_q <= head_tag_next[31 -: NODE_BITS];
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data_q <= head_next[NODE_DATA_BITS-1:0];
    end
  end

  assign head_valid = !empty;
  assign head_row = head_row_q;
  assign head_index = head_index_q;
  assign head_slot = head_slot_q;
  assign head_gen = head_gen_q;
  assign head_node = head_node_q;
  assign head_data = head_data_q;
  assign fill_idle = empty && !port_valid_q;

endmodule
