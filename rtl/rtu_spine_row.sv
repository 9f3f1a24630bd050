// One spine row: request buffers, message merge, and the node and command buses.
module rtu_spine_row
  import rtu_pkg::*;
#(
  parameter int ROW = 0
) (
  input  logic clk,
  input  logic rst_n,

  // TILE REQUESTS
  input  logic [ROW_TILES-1:0] tile_req_valid,
  input  logic [ROW_TILES-1:0][SLOT_BITS-1:0] tile_req_slot,
  input  logic [ROW_TILES-1:0] tile_req_gen,
  input  logic [ROW_TILES-1:0][NODE_BITS-1:0] tile_req_node,
  output logic [ROW_TILES-1:0] tile_req_credit,

  // REQUEST HEADS
  output logic [ROW_TILES-1:0] head_valid,
  output logic [ROW_TILES-1:0][SLOT_INDEX_BITS-1:0] head_slot,
  output logic [ROW_TILES-1:0] head_gen,
  output logic [ROW_TILES-1:0][NODE_BITS-1:0] head_node,
  input  logic [ROW_TILES-1:0] head_pop,

  // TILE MESSAGES
  input  logic [ROW_TILES-1:0] tile_msg_valid,
  input  logic [ROW_TILES-1:0][2:0] tile_msg_kind,
  input  logic [ROW_TILES-1:0][SLOT_BITS-1:0] tile_msg_slot,
  input  logic [ROW_TILES-1:0] tile_msg_gen,
  input  logic [ROW_TILES-1:0][MSG_DATA_BITS-1:0] tile_msg_data,
  output logic [ROW_TILES-1:0] tile_msg_credit,

  // MERGED MESSAGE
  output logic message_valid,
  output logic [2:0] message_kind,
  output logic [TILE_BITS-1:0] message_tile,
  output logic [SLOT_BITS-1:0] message_slot,
  output logic message_gen,
  output logic [MSG_KEEP_BITS-1:0] message_data,
  input  logic message_accept,

  // NODE BUS
  input  logic node_load,
  input  logic [ROW_TILES-1:0] node_target,  // one-hot, a word to forward
  input  logic [SLOT_BITS-1:0] node_slot_in,
  input  logic node_gen_in,
  input  logic [NODE_DATA_BITS-1:0] node_data_in,
  output logic [ROW_TILES-1:0] tile_node_valid,
  output logic [ROW_TILES-1:0][SLOT_BITS-1:0] tile_node_slot,
  output logic [ROW_TILES-1:0] tile_node_gen,
  output logic [ROW_TILES-1:0][NODE_DATA_BITS-1:0] tile_node_data,

  // COMMAND BUS
  input  logic command_load,
  input  logic [ROW_TILES-1:0] command_target,  // one-hot
  input  logic [1:0] command_kind_in,
  input  logic [SLOT_BITS-1:0] command_slot_in,
  input  logic command_gen_in,
  input  logic [CMD_DATA_BITS-1:0] command_data_in,
  output logic [ROW_TILES-1:0] tile_cmd_valid,
  output logic [ROW_TILES-1:0][1:0] tile_cmd_kind,
  output logic [ROW_TILES-1:0][SLOT_BITS-1:0] tile_cmd_slot,
  output logic [ROW_TILES-1:0] tile_cmd_gen,
  output logic [ROW_TILES-1:0][CMD_DATA_BITS-1:0] tile_cmd_data,

  output logic row_idle
);

  // Only the slot bits that SLOTS needs are stored. The tile drives the others low, and its timing view
  // has no arc on a pin that it ties, so a register behind one would be timed in no mode.
  localparam int REQUEST_BITS = SLOT_INDEX_BITS + 1 + NODE_BITS;
  localparam int REQUEST_POINTER_BITS = $clog2(REQ_CREDITS);
  localparam int MESSAGE_BITS = 3 + SLOT_INDEX_BITS + 1 + MSG_KEEP_BITS;

  // REQUEST BUFFERS
  logic [ROW_TILES-1:0][REQ_CREDITS-1:0][REQUEST_BITS-1:0] request_q;
  logic [ROW_TILES-1:0][REQUEST_POINTER_BITS-1:0] request_write_q;
  logic [ROW_TILES-1:0][REQUEST_POINTER_BITS-1:0] request_read_q;
  logic [ROW_TILES-1:0][REQ_CREDITS-1:0] request_valid_q;  // one bit per entry, so a pop only clears a bit
  logic [ROW_TILES-1:0] request_credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_write_q <= '0;
      request_read_q <= '0;
      request_valid_q <= '0;
      request_credit_q <= '0;
    end else begin
      for (int k = 0; k < ROW_TILES; k++) begin
        if (tile_req_valid[k]) begin
          request_write_q[k] <= request_write_q[k] + 1'b1;
        end
        if (head_pop[k]) begin
          request_read_q[k] <= request_read_q[k] + 1'b1;
        end
        for (int e = 0; e < REQ_CREDITS; e++) begin
          request_valid_q[k][e] <= (request_valid_q[k][e]
                                    && !(head_pop[k] && (request_read_q[k] == REQUEST_POINTER_BITS'(e))))
                                   || (tile_req_valid[k] && (request_write_q[k] == REQUEST_POINTER_BITS'(e)));
        end
        request_credit_q[k] <= head_pop[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < ROW_TILES; k++) begin
      if (tile_req_valid[k]) begin
        request_q[k][request_write_q[k]] <= {tile_req_slot[k][SLOT_INDEX_BITS-1:0], tile_req_gen[k], tile_req_node[k]};
      end
    end
  end

  always_comb begin
    for (int k = 0; k < ROW_TILES; k++) begin
      head_valid[k] = |request_valid_q[k];
      {head_slot[k], head_gen[k], head_node[k]} = request_q[k][request_read_q[k]];
    end
  end

  assign tile_req_credit = request_credit_q;

  // MESSAGE BUFFERS
  logic [ROW_TILES-1:0][MSG_CREDITS-1:0][MESSAGE_BITS-1:0] buffer_q;
  logic [ROW_TILES-1:0][$clog2(MSG_CREDITS)-1:0] buffer_write_q;
  logic [ROW_TILES-1:0][$clog2(MSG_CREDITS)-1:0] buffer_read_q;
  logic [ROW_TILES-1:0][$clog2(MSG_CREDITS+1)-1:0] buffer_count_q;
  logic [ROW_TILES-1:0] buffer_credit_q;
  logic [ROW_TILES-1:0] buffer_ready;
  logic [ROW_TILES-1:0] buffer_pop;
  logic merge_valid;
  logic [ROW_INDEX_BITS-1:0] merge_index;
  logic [ROW_TILES-1:0] merge_mask;
  logic merge_take;

  always_comb begin
    for (int k = 0; k < ROW_TILES; k++) begin
      buffer_ready[k] = (buffer_count_q[k] != '0);
      buffer_pop[k] = merge_take && merge_mask[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write_q <= '0;
      buffer_read_q <= '0;
      buffer_count_q <= '0;
      buffer_credit_q <= '0;
    end else begin
      for (int k = 0; k < ROW_TILES; k++) begin
        if (tile_msg_valid[k]) begin
          buffer_write_q[k] <= buffer_write_q[k] + 1'b1;
        end
        if (buffer_pop[k]) begin
          buffer_read_q[k] <= buffer_read_q[k] + 1'b1;
        end
        buffer_count_q[k] <= buffer_count_q[k] + tile_msg_valid[k] - buffer_pop[k];
        buffer_credit_q[k] <= buffer_pop[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < ROW_TILES; k++) begin
      if (tile_msg_valid[k]) begin
        buffer_q[k][buffer_write_q[k]] <= {tile_msg_kind[k], tile_msg_slot[k][SLOT_INDEX_BITS-1:0], tile_msg_gen[k],
                                           tile_msg_data[k][MSG_KEEP_BITS-1:0]};
      end
    end
  end

  assign tile_msg_credit = buffer_credit_q;

  // MESSAGE MERGE
  logic message_valid_q;
  logic [MESSAGE_BITS-1:0] message_q;
  logic [ROW_INDEX_BITS-1:0] message_index_q;
  logic [SLOT_INDEX_BITS-1:0] message_slot_index;

  rtu_round_robin #(
    .N(ROW_TILES)
  ) u_merge (
    .clk(clk),
    .rst_n(rst_n),
    .request(buffer_ready),
    .advance(merge_take),
    .grant_valid(merge_valid),
    .grant_index(merge_index),
    .grant_onehot(merge_mask)
  );

  assign merge_take = merge_valid && (!message_valid_q || message_accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_valid_q <= 1'b0;
    end else if (!message_valid_q || message_accept) begin
      message_valid_q <= merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_take) begin
      message_q <= buffer_q[merge_index][buffer_read_q[merge_index]];
      message_index_q <= merge_index;
    end
  end

  assign message_valid = message_valid_q;
  assign {message_kind, message_slot_index, message_gen, message_data} = message_q;
  assign message_slot = SLOT_BITS'(message_slot_index);
  assign message_tile = TILE_BITS'(ROW * ROW_TILES) + TILE_BITS'(message_index_q);

  // NODE BUS HEAD AND FAR-HALF REGISTERS
  // The head register feeds the three tiles next to the node buffer and a far-half register, which
  // feeds the other three from mid-row. A single second register for all six tiles would be placed
  // next to the head, at the near end of its loads, and drive the whole row again.
  localparam int HALF = ROW_TILES / 2;  // tiles on each half of the row, counted from the west

  logic [ROW_TILES-1:0] node_head_valid_q;
  logic [SLOT_BITS-1:0] node_head_slot_q;
  logic node_head_gen_q;
  logic [NODE_DATA_BITS-1:0] node_head_data_q;
  logic [ROW_TILES-1:HALF] node_far_valid_q;
  logic [SLOT_BITS-1:0] node_far_slot_q;
  logic node_far_gen_q;
  logic [NODE_DATA_BITS-1:0] node_far_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_head_valid_q <= '0;
      node_far_valid_q <= '0;
    end else begin
      node_head_valid_q <= node_target;
      node_far_valid_q <= node_head_valid_q[ROW_TILES-1:HALF];
    end
  end

  // The head register loads on every granted access, because the hit is only known late in
  // the cycle; the far-half register loads only words that are forwarded to its tiles.
  always_ff @(posedge clk) begin
    if (node_load) begin
      node_head_slot_q <= node_slot_in;
      node_head_gen_q <= node_gen_in;
      node_head_data_q <= node_data_in;
    end
    if (|node_head_valid_q[ROW_TILES-1:HALF]) begin
      node_far_slot_q <= node_head_slot_q;
      node_far_gen_q <= node_head_gen_q;
      node_far_data_q <= node_head_data_q;
    end
  end

  always_comb begin
    for (int k = 0; k < ROW_TILES; k++) begin
      if (k < HALF) begin
        tile_node_valid[k] = node_head_valid_q[k];
        tile_node_slot[k] = node_head_slot_q;
        tile_node_gen[k] = node_head_gen_q;
        tile_node_data[k] = node_head_data_q;
      end else begin
        tile_node_valid[k] = node_far_valid_q[k];
        tile_node_slot[k] = node_far_slot_q;
        tile_node_gen[k] = node_far_gen_q;
        tile_node_data[k] = node_far_data_q;
      end
    end
  end

  // COMMAND BUS HEAD AND FAR-HALF REGISTERS
  // Commands enter at the east end. The head register feeds the three east tiles and a far-half
  // register, which feeds the three west tiles a cycle later from mid-row.
  logic [ROW_TILES-1:0] command_head_valid_q;
  logic [1:0] command_head_kind_q;
  logic [SLOT_BITS-1:0] command_head_slot_q;
  logic command_head_gen_q;
  logic [CMD_DATA_BITS-1:0] command_head_data_q;
  logic [HALF-1:0] command_far_valid_q;
  logic [1:0] command_far_kind_q;
  logic [SLOT_BITS-1:0] command_far_slot_q;
  logic command_far_gen_q;
  logic [CMD_DATA_BITS-1:0] command_far_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_head_valid_q <= '0;
      command_far_valid_q <= '0;
    end else begin
      command_head_valid_q <= command_load ? command_target : '0;
      command_far_valid_q <= command_head_valid_q[HALF-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (command_load) begin
      command_head_kind_q <= command_kind_in;
      command_head_slot_q <= command_slot_in;
      command_head_gen_q <= command_gen_in;
      command_head_data_q <= command_data_in;
    end
    if (|command_head_valid_q[HALF-1:0]) begin
      command_far_kind_q <= command_head_kind_q;
      command_far_slot_q <= command_head_slot_q;
      command_far_gen_q <= command_head_gen_q;
      command_far_data_q <= command_head_data_q;
    end
  end

  always_comb begin
    for (int k = 0; k < ROW_TILES; k++) begin
      if (k < HALF) begin
        tile_cmd_valid[k] = command_far_valid_q[k];
        tile_cmd_kind[k] = command_far_kind_q;
        tile_cmd_slot[k] = command_far_slot_q;
        tile_cmd_gen[k] = command_far_gen_q;
        tile_cmd_data[k] = command_far_data_q;
      end else begin
        tile_cmd_valid[k] = command_head_valid_q[k];
        tile_cmd_kind[k] = command_head_kind_q;
        tile_cmd_slot[k] = command_head_slot_q;
        tile_cmd_gen[k] = command_head_gen_q;
        tile_cmd_data[k] = command_head_data_q;
      end
    end
  end

  // IDLE
  assign row_idle = !(|request_valid_q) && !(|buffer_count_q) && !message_valid_q
                    && !(|node_head_valid_q) && !(|node_far_valid_q)
                    && !(|command_head_valid_q) && !(|command_far_valid_q)
                    && !(|request_credit_q) && !(|buffer_credit_q);

endmodule
