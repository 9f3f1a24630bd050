// Fill queue: node words from the L1, written straight from the port in arrival order.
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

  localparam int POINTER_BITS = $clog2(FILL_DEPTH);

  // Each entry keeps the tag and the 440 node bits that the tiles use; the rest of the word
  // is reserved or rewritten on the way into the bank.
  logic [FILL_DEPTH-1:0][31:0] tag_q;
  logic [FILL_DEPTH-1:0][NODE_DATA_BITS-1:0] data_q;
  logic [POINTER_BITS-1:0] write_q;
  logic [POINTER_BITS-1:0] read_q;
  logic [$clog2(FILL_DEPTH+1)-1:0] count_q;
  logic accept;

  // Fills that arrive while the block is in reset are dropped.
  assign accept = l1_fill_valid && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q <= '0;
      count_q <= '0;
    end else begin
      if (accept) begin
        write_q <= write_q + 1'b1;
      end
      if (fill_pop) begin
        read_q <= read_q + 1'b1;
      end
      count_q <= count_q + ($clog2(FILL_DEPTH+1))'(accept) - ($clog2(FILL_DEPTH+1))'(fill_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      tag_q[write_q] <= l1_fill_tag;
      data_q[write_q] <= {l1_fill_data[447:128], l1_fill_data[119:0]};
    end
  end

  // HEAD REGISTERS
  // The head's tag is held in a register, with its tile already split into row and index, because the bank
  // arbiter decides on it early in the cycle. The head's word is held as well, so that the bank write and the
  // row crossbar start from a register and not from the queue's read multiplexer. A fill that arrives for the
  // entry that becomes the head is taken from the port.
  logic [POINTER_BITS-1:0] read_next;
  logic head_write;
  logic [31:0] head_tag_next;
  logic [TILE_BITS-1:0] head_tile_next;
  logic head_row_q;
  logic [ROW_INDEX_BITS-1:0] head_index_q;
  logic [SLOT_INDEX_BITS-1:0] head_slot_q;
  logic head_gen_q;
  logic [NODE_BITS-1:0] head_node_q;
  logic [NODE_DATA_BITS-1:0] head_data_q;

  assign read_next = read_q + POINTER_BITS'(fill_pop);
  assign head_write = accept && (write_q == read_next);
  assign head_tag_next = head_write ? l1_fill_tag : tag_q[read_next];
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
    if (fill_pop || head_write) begin
      head_data_q <= head_write ? {l1_fill_data[447:128], l1_fill_data[119:0]} : data_q[read_next];
    end
  end

  assign head_valid = (count_q != '0);
  assign head_row = head_row_q;
  assign head_index = head_index_q;
  assign head_slot = head_slot_q;
  assign head_gen = head_gen_q;
  assign head_node = head_node_q;
  assign head_data = head_data_q;
  assign fill_idle = (count_q == '0);

endmodule
