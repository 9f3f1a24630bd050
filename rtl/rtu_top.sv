// Rajgir-RTU top: node buffer, spine, ray state, spill, outside links and twelve tiles.
module rtu_top
  import rtu_pkg::*;
(
  // NORTH
  input  logic clk,
  input  logic rst_n,
  input  logic sched_in_valid,
  output logic sched_in_ready,
  input  logic [255:0] sched_in_data,
  output logic sched_out_valid,
  input  logic sched_out_ready,
  output logic [127:0] sched_out_data,

  // WEST
  output logic l1_req_valid,
  input  logic l1_req_ready,
  output logic [41:0] l1_req_addr,
  output logic [31:0] l1_req_tag,
  input  logic l1_fill_valid,
  input  logic [31:0] l1_fill_tag,
  input  logic [511:0] l1_fill_data,

  // EAST
  output logic tri_req_valid,
  output logic [319:0] tri_req_data,
  input  logic tri_req_credit,
  input  logic tri_hit_valid,
  input  logic [79:0] tri_hit_data,

  // SOUTH
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // RESET AND TILE CLOCKS
  logic west_rst_n;
  logic spine_rst_n;
  logic east_rst_n;
  logic [TILES-1:0] tile_rst_n;
  logic tiles_ready;
  logic reset_active;
  logic [TILES-1:0] tile_clk;
  logic [TILES-1:0] tile_busy;
  logic [TILES-1:0] tile_reserved;

  rtu_reset_pipe u_reset_pipe (
    .clk(clk),
    .rst_n(rst_n),
    .west_rst_n(west_rst_n),
    .spine_rst_n(spine_rst_n),
    .east_rst_n(east_rst_n),
    .tile_rst_n(tile_rst_n),
    .tiles_ready(tiles_ready),
    .reset_active(reset_active)
  );

  rtu_tile_clocks u_tile_clocks (
    .clk(clk),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .tile_busy(tile_busy),
    .tile_reserved(tile_reserved),
    .tile_clk(tile_clk)
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // TILE SIGNALS BY ROW
  logic [ROWS-1:0][ROW_TILES-1:0] req_valid;
  logic [ROWS-1:0][ROW_TILES-1:0][SLOT_BITS-1:0] req_slot;
  logic [ROWS-1:0][ROW_TILES-1:0] req_gen;
  logic [ROWS-1:0][ROW_TILES-1:0][NODE_BITS-1:0] req_node;
  logic [ROWS-1:0][ROW_TILES-1:0] req_credit;
  logic [ROWS-1:0][ROW_TILES-1:0] msg_valid;
  logic [ROWS-1:0][ROW_TILES-1:0][2:0] msg_kind;
  logic [ROWS-1:0][ROW_TILES-1:0][SLOT_BITS-1:0] msg_slot;
  logic [ROWS-1:0][ROW_TILES-1:0] msg_gen;
  logic [ROWS-1:0][ROW_TILES-1:0][MSG_DATA_BITS-1:0] msg_data;
  logic [ROWS-1:0][ROW_TILES-1:0] msg_credit;
  logic [ROWS-1:0][ROW_TILES-1:0] node_valid;
  logic [ROWS-1:0][ROW_TILES-1:0][SLOT_BITS-1:0] node_slot;
  logic [ROWS-1:0][ROW_TILES-1:0] node_gen;
  logic [ROWS-1:0][ROW_TILES-1:0][NODE_DATA_BITS-1:0] node_data;
  logic [ROWS-1:0][ROW_TILES-1:0] cmd_valid;
  logic [ROWS-1:0][ROW_TILES-1:0][1:0] cmd_kind;
  logic [ROWS-1:0][ROW_TILES-1:0][SLOT_BITS-1:0] cmd_slot;
  logic [ROWS-1:0][ROW_TILES-1:0] cmd_gen;
  logic [ROWS-1:0][ROW_TILES-1:0][CMD_DATA_BITS-1:0] cmd_data;

  // TILES
  for (genvar i = 0; i < TILES; i++) begin : g_tile
    localparam int ROW = i / ROW_TILES;
    localparam int K = i % ROW_TILES;

    logic [3:0] tile_scan_out;

    rtu_tile u_tile (
      .clk(tile_clk[i]),
      .rst_n(tile_rst_n[i]),
      .node_valid(node_valid[ROW][K]),
      .node_slot(node_slot[ROW][K]),
      .node_gen(node_gen[ROW][K]),
      .node_data(node_data[ROW][K]),
      .cmd_valid(cmd_valid[ROW][K]),
      .cmd_kind(cmd_kind[ROW][K]),
      .cmd_slot(cmd_slot[ROW][K]),
      .cmd_gen(cmd_gen[ROW][K]),
      .cmd_data(cmd_data[ROW][K]),
      .req_valid(req_valid[ROW][K]),
      .req_slot(req_slot[ROW][K]),
      .req_gen(req_gen[ROW][K]),
      .req_node(req_node[ROW][K]),
      .req_credit(req_credit[ROW][K]),
      .msg_valid(msg_valid[ROW][K]),
      .msg_kind(msg_kind[ROW][K]),
      .msg_slot(msg_slot[ROW][K]),
      .msg_gen(msg_gen[ROW][K]),
      .msg_data(msg_data[ROW][K]),
      .msg_credit(msg_credit[ROW][K]),
      .busy(tile_busy[i]),
      .scan_en(scan_en),
      .scan_in(4'd0),
      .scan_out(tile_scan_out)
    );
  end

  // DISPATCH AND CONFIGURATION
  logic block_drained_q;
  logic [41:0] node_base;
  logic [41-NODE_BITS:0] node_base_high_next;
  logic [1:0] cull_modes;
  logic clear_valid;
  logic free_valid;
  logic [TILE_BITS-1:0] free_tile;
  logic [SLOT_BITS-1:0] free_slot;
  logic state_write_request;
  logic state_write_grant;
  logic [TILE_BITS+SLOT_BITS-1:0] state_write_address;
  logic [RAY_STATE_BITS-1:0] state_write_data;
  logic install_valid;
  logic install_second;
  logic install_grant;
  logic install_row;
  logic [ROW_INDEX_BITS-1:0] install_index;
  logic [SLOT_BITS-1:0] install_slot;
  logic [CMD_DATA_BITS-1:0] install_data;

  rtu_dispatch u_dispatch (
    .clk(clk),
    .rst_n(east_rst_n),
    .tiles_ready(tiles_ready),
    .sched_in_valid(sched_in_valid),
    .sched_in_ready(sched_in_ready),
    .sched_in_data(sched_in_data),
    .block_drained(block_drained_q),
    .node_base(node_base),
    .node_base_high_next(node_base_high_next),
    .cull_modes(cull_modes),
    .clear_valid(clear_valid),
    .free_valid(free_valid),
    .free_tile(free_tile),
    .free_slot(free_slot),
    .tile_reserved(tile_reserved),
    .state_write_request(state_write_request),
    .state_write_grant(state_write_grant),
    .state_write_address(state_write_address),
    .state_write_data(state_write_data),
    .install_valid(install_valid),
    .install_second(install_second),
    .install_grant(install_grant),
    .install_row(install_row),
    .install_index(install_index),
    .install_slot(install_slot),
    .install_data(install_data)
  );

  // SPINE ROWS
  logic [ROWS-1:0][ROW_TILES-1:0] head_valid;
  logic [ROWS-1:0][ROW_TILES-1:0][SLOT_INDEX_BITS-1:0] head_slot;
  logic [ROWS-1:0][ROW_TILES-1:0] head_gen;
  logic [ROWS-1:0][ROW_TILES-1:0][NODE_BITS-1:0] head_node;
  logic [ROWS-1:0][ROW_TILES-1:0] head_pop;
  logic [ROWS-1:0] message_valid;
  logic [ROWS-1:0][2:0] message_kind;
  logic [ROWS-1:0][TILE_BITS-1:0] message_tile;
  logic [ROWS-1:0][SLOT_BITS-1:0] message_slot;
  logic [ROWS-1:0] message_gen;
  logic [ROWS-1:0][MSG_KEEP_BITS-1:0] message_data;
  logic [ROWS-1:0] message_accept;
  logic [ROWS-1:0] row_load;
  logic [ROWS-1:0][ROW_TILES-1:0] row_target;
  logic [ROWS-1:0][SLOT_BITS-1:0] row_slot;
  logic [ROWS-1:0] row_gen;
  logic [ROWS-1:0][NODE_DATA_BITS-1:0] row_data;
  logic [ROWS-1:0] command_load;
  logic [ROWS-1:0][ROW_TILES-1:0] command_target;
  logic [ROWS-1:0][1:0] command_kind;
  logic [ROWS-1:0][SLOT_BITS-1:0] command_slot;
  logic [ROWS-1:0] command_gen;
  logic [ROWS-1:0][CMD_DATA_BITS-1:0] command_data;
  logic [ROWS-1:0] row_idle;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    rtu_spine_row #(
      .ROW(r)
    ) u_row (
      .clk(clk),
      .rst_n(spine_rst_n),
      .tile_req_valid(req_valid[r]),
      .tile_req_slot(req_slot[r]),
      .tile_req_gen(req_gen[r]),
      .tile_req_node(req_node[r]),
      .tile_req_credit(req_credit[r]),
      .head_valid(head_valid[r]),
      .head_slot(head_slot[r]),
      .head_gen(head_gen[r]),
      .head_node(head_node[r]),
      .head_pop(head_pop[r]),
      .tile_msg_valid(msg_valid[r]),
      .tile_msg_kind(msg_kind[r]),
      .tile_msg_slot(msg_slot[r]),
      .tile_msg_gen(msg_gen[r]),
      .tile_msg_data(msg_data[r]),
      .tile_msg_credit(msg_credit[r]),
      .message_valid(message_valid[r]),
      .message_kind(message_kind[r]),
      .message_tile(message_tile[r]),
      .message_slot(message_slot[r]),
      .message_gen(message_gen[r]),
      .message_data(message_data[r]),
      .message_accept(message_accept[r]),
      .node_load(row_load[r]),
      .node_target(row_target[r]),
      .node_slot_in(row_slot[r]),
      .node_gen_in(row_gen[r]),
      .node_data_in(row_data[r]),
      .tile_node_valid(node_valid[r]),
      .tile_node_slot(node_slot[r]),
      .tile_node_gen(node_gen[r]),
      .tile_node_data(node_data[r]),
      .command_load(command_load[r]),
      .command_target(command_target[r]),
      .command_kind_in(command_kind[r]),
      .command_slot_in(command_slot[r]),
      .command_gen_in(command_gen[r]),
      .command_data_in(command_data[r]),
      .tile_cmd_valid(cmd_valid[r]),
      .tile_cmd_kind(cmd_kind[r]),
      .tile_cmd_slot(cmd_slot[r]),
      .tile_cmd_gen(cmd_gen[r]),
      .tile_cmd_data(cmd_data[r]),
      .row_idle(row_idle[r])
    );
  end

  // BANK ARBITER
  logic fill_valid;
  logic fill_row;
  logic [ROW_INDEX_BITS-1:0] fill_index;
  logic [SLOT_INDEX_BITS-1:0] fill_slot;
  logic fill_gen;
  logic [NODE_BITS-1:0] fill_node;
  logic [NODE_DATA_BITS-1:0] fill_data;
  logic [$clog2(MISS_DEPTH+1)-1:0] miss_count;
  logic [1:0] access_valid;
  logic [1:0] access_fill;
  logic [1:0] access_row;
  logic [1:0][ROW_INDEX_BITS-1:0] access_index;
  logic [1:0][SLOT_INDEX_BITS-1:0] access_slot;
  logic [1:0] access_gen;
  logic [1:0][NODE_BITS-1:0] access_node;
  logic fill_release;
  logic arbiter_idle;

  rtu_bank_arbiter u_bank_arbiter (
    .clk(clk),
    .rst_n(west_rst_n),
    .request_valid(head_valid),
    .request_slot(head_slot),
    .request_gen(head_gen),
    .request_node(head_node),
    .request_pop(head_pop),
    .fill_valid(fill_valid),
    .fill_row(fill_row),
    .fill_index(fill_index),
    .fill_slot(fill_slot),
    .fill_gen(fill_gen),
    .fill_node(fill_node),
    .miss_count(miss_count),
    .access_valid(access_valid),
    .access_fill(access_fill),
    .access_row(access_row),
    .access_index(access_index),
    .access_slot(access_slot),
    .access_gen(access_gen),
    .access_node(access_node),
    .fill_pop(fill_release),
    .arbiter_idle(arbiter_idle)
  );

  // CONFIGURATION TO THE WEST END
  // The node base and its clear cross the die through this register and one more at each of their users. They
  // settle there three cycles after the configuration took effect, long before the first node request behind it.
  logic clear_mid_q;
  logic [NODE_BITS-1:0] node_base_low_mid_q;
  logic [41-NODE_BITS:0] node_base_high_mid_q;
  logic [41-NODE_BITS:0] node_base_high_next_mid_q;

  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      clear_mid_q <= 1'b0;
    end else begin
      clear_mid_q <= clear_valid;
    end
  end

  always_ff @(posedge clk) begin
    node_base_low_mid_q <= node_base[NODE_BITS-1:0];
    node_base_high_mid_q <= node_base[41:NODE_BITS];
    node_base_high_next_mid_q <= node_base_high_next;
  end

  // NODE BUFFER
  logic [1:0] tag_read;
  logic [1:0] miss_valid;
  logic [1:0][TILE_BITS-1:0] miss_tile;
  logic [1:0][SLOT_INDEX_BITS-1:0] miss_slot;
  logic [1:0] miss_gen;
  logic [1:0][NODE_BITS-1:0] miss_node;
  logic [1:0][NODE_BITS:0] miss_address;
  logic buffer_idle;

  rtu_node_buffer u_node_buffer (
    .clk(clk),
    .rst_n(west_rst_n),
    .port_rst_n(rst_n),
    .clear_valid(clear_mid_q),
    .node_base_low(node_base_low_mid_q),
    .access_valid(access_valid),
    .access_fill(access_fill),
    .access_row(access_row),
    .access_index(access_index),
    .access_slot(access_slot),
    .access_gen(access_gen),
    .access_node(access_node),
    .fill_data(fill_data),
    .row_load(row_load),
    .row_target(row_target),
    .row_slot(row_slot),
    .row_gen(row_gen),
    .row_data(row_data),
    .tag_read(tag_read),
    .miss_valid(miss_valid),
    .miss_tile(miss_tile),
    .miss_slot(miss_slot),
    .miss_gen(miss_gen),
    .miss_node(miss_node),
    .miss_address(miss_address),
    .buffer_idle(buffer_idle)
  );

  // MISS QUEUE AND NODE REQUEST PORT
  logic miss_idle;

  rtu_miss_queue u_miss_queue (
    .clk(clk),
    .rst_n(west_rst_n),
    .tag_read(tag_read),
    .miss_valid(miss_valid),
    .miss_tile(miss_tile),
    .miss_slot(miss_slot),
    .miss_gen(miss_gen),
    .miss_node(miss_node),
    .miss_address(miss_address),
    .miss_count(miss_count),
    .node_base_high(node_base_high_mid_q),
    .node_base_high_next(node_base_high_next_mid_q),
    .fill_release(fill_release),
    .l1_req_valid(l1_req_valid),
    .l1_req_ready(l1_req_ready),
    .l1_req_addr(l1_req_addr),
    .l1_req_tag(l1_req_tag),
    .miss_idle(miss_idle)
  );

  // FILL QUEUE
  logic fill_idle;

  rtu_fill_queue u_fill_queue (
    .clk(clk),
    .rst_n(west_rst_n),
    .l1_fill_valid(l1_fill_valid),
    .l1_fill_tag(l1_fill_tag),
    .l1_fill_data(l1_fill_data),
    .fill_pop(fill_release),
    .head_valid(fill_valid),
    .head_row(fill_row),
    .head_index(fill_index),
    .head_slot(fill_slot),
    .head_gen(fill_gen),
    .head_node(fill_node),
    .head_data(fill_data),
    .fill_idle(fill_idle)
  );

  // MESSAGE ROUTING
  logic leaf_valid;
  logic leaf_ready;
  logic [TILE_BITS-1:0] leaf_tile;
  logic [SLOT_BITS-1:0] leaf_slot;
  logic leaf_gen;
  logic [29:0] leaf_address;
  logic [31:0] leaf_tmax;
  logic [7:0] leaf_flags;
  logic spill_valid;
  logic spill_ready;
  logic spill_refill;
  logic [TILE_BITS-1:0] spill_tile;
  logic [SLOT_BITS-1:0] spill_slot;
  logic spill_gen;
  logic [7:0] spill_entry;
  logic [NODE_BITS-1:0] spill_node;
  logic [15:0] spill_distance;
  logic result_valid;
  logic result_ready;
  logic result_continuation;
  logic [MSG_KEEP_BITS-1:0] result_data;

  rtu_message_route u_message_route (
    .clk(clk),
    .rst_n(east_rst_n),
    .message_valid(message_valid),
    .message_kind(message_kind),
    .message_tile(message_tile),
    .message_slot(message_slot),
    .message_gen(message_gen),
    .message_data(message_data),
    .message_accept(message_accept),
    .leaf_valid(leaf_valid),
    .leaf_ready(leaf_ready),
    .leaf_tile(leaf_tile),
    .leaf_slot(leaf_slot),
    .leaf_gen(leaf_gen),
    .leaf_address(leaf_address),
    .leaf_tmax(leaf_tmax),
    .leaf_flags(leaf_flags),
    .spill_valid(spill_valid),
    .spill_ready(spill_ready),
    .spill_refill(spill_refill),
    .spill_tile(spill_tile),
    .spill_slot(spill_slot),
    .spill_gen(spill_gen),
    .spill_entry(spill_entry),
    .spill_node(spill_node),
    .spill_distance(spill_distance),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_continuation(result_continuation),
    .result_data(result_data),
    .free_valid(free_valid),
    .free_tile(free_tile),
    .free_slot(free_slot)
  );

  // RAY STATE
  logic state_read_request;
  logic state_read_grant;
  logic [TILE_BITS+SLOT_BITS-1:0] state_read_address;
  logic [RAY_STATE_BITS-1:0] state_read_data;

  rtu_ray_state u_ray_state (
    .clk(clk),
    .rst_n(east_rst_n),
    .write_request(state_write_request),
    .write_grant(state_write_grant),
    .write_address(state_write_address),
    .write_data(state_write_data),
    .read_request(state_read_request),
    .read_grant(state_read_grant),
    .read_address(state_read_address),
    .read_data(state_read_data)
  );

  // LEAF SEND
  logic leaf_idle;

  rtu_leaf_send u_leaf_send (
    .clk(clk),
    .rst_n(east_rst_n),
    .push_valid(leaf_valid),
    .push_ready(leaf_ready),
    .push_tile(leaf_tile),
    .push_slot(leaf_slot),
    .push_gen(leaf_gen),
    .push_leaf(leaf_address),
    .push_tmax(leaf_tmax),
    .push_flags(leaf_flags),
    .cull_modes(cull_modes),
    .state_read_request(state_read_request),
    .state_read_grant(state_read_grant),
    .state_read_address(state_read_address),
    .state_read_data(state_read_data),
    .tri_req_valid(tri_req_valid),
    .tri_req_data(tri_req_data),
    .tri_req_credit(tri_req_credit),
    .leaf_idle(leaf_idle)
  );

  // HIT RETURN
  logic hit_valid;
  logic hit_crowded;
  logic [TILE_BITS-1:0] hit_tile;
  logic [SLOT_BITS-1:0] hit_slot;
  logic hit_gen;
  logic [65:0] hit_data;
  logic hit_pop;
  logic hit_idle;

  rtu_hit_return u_hit_return (
    .clk(clk),
    .rst_n(east_rst_n),
    .tri_hit_valid(tri_hit_valid),
    .tri_hit_data(tri_hit_data),
    .head_pop(hit_pop),
    .head_valid(hit_valid),
    .head_tile(hit_tile),
    .head_slot(hit_slot),
    .head_gen(hit_gen),
    .head_data(hit_data),
    .hit_crowded(hit_crowded),
    .hit_idle(hit_idle)
  );

  // SPILL
  logic refill_valid;
  logic refill_pop;
  logic [TILE_BITS-1:0] refill_tile;
  logic [SLOT_BITS-1:0] refill_slot;
  logic refill_gen;
  logic [39:0] refill_data;
  logic spill_idle;

  rtu_spill u_spill (
    .clk(clk),
    .rst_n(east_rst_n),
    .push_valid(spill_valid),
    .push_ready(spill_ready),
    .push_refill(spill_refill),
    .push_tile(spill_tile),
    .push_slot(spill_slot),
    .push_gen(spill_gen),
    .push_entry(spill_entry),
    .push_node(spill_node),
    .push_distance(spill_distance),
    .refill_valid(refill_valid),
    .refill_pop(refill_pop),
    .refill_tile(refill_tile),
    .refill_slot(refill_slot),
    .refill_gen(refill_gen),
    .refill_data(refill_data),
    .spill_idle(spill_idle)
  );

  // COMMAND BUSES
  rtu_command_select u_command_select (
    .hit_valid(hit_valid),
    .hit_crowded(hit_crowded),
    .hit_tile(hit_tile),
    .hit_slot(hit_slot),
    .hit_gen(hit_gen),
    .hit_data(hit_data),
    .hit_pop(hit_pop),
    .refill_valid(refill_valid),
    .refill_tile(refill_tile),
    .refill_slot(refill_slot),
    .refill_gen(refill_gen),
    .refill_data(refill_data),
    .refill_pop(refill_pop),
    .install_valid(install_valid),
    .install_second(install_second),
    .install_row(install_row),
    .install_index(install_index),
    .install_slot(install_slot),
    .install_data(install_data),
    .install_grant(install_grant),
    .command_load(command_load),
    .command_target(command_target),
    .command_kind(command_kind),
    .command_slot(command_slot),
    .command_gen(command_gen),
    .command_data(command_data)
  );

  // RESULTS
  logic results_idle;

  rtu_results u_results (
    .clk(clk),
    .rst_n(east_rst_n),
    .push_valid(result_valid),
    .push_ready(result_ready),
    .push_continuation(result_continuation),
    .push_data(result_data),
    .sched_out_valid(sched_out_valid),
    .sched_out_ready(sched_out_ready),
    .sched_out_data(sched_out_data),
    .results_idle(results_idle)
  );

  // DRAIN TEST
  // Registered, so a configuration beat is applied one cycle after the last unit went idle. The tiles' busy
  // flags are gathered per row first. A tile only turns busy through an install, which dispatch counts as an
  // active slot, so the extra cycle can only delay the drain.
  logic [ROWS-1:0] row_busy_q;

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      row_busy_q[r] <= |tile_busy[r*ROW_TILES +: ROW_TILES];
    end
  end

  always_ff @(posedge clk) begin
    if (!east_rst_n) begin
      block_drained_q <= 1'b0;
    end else begin
      block_drained_q <= (&row_idle) && arbiter_idle && buffer_idle && miss_idle && fill_idle && leaf_idle
                         && hit_idle && spill_idle && results_idle && !(|row_busy_q) && !clear_valid
                         && !clear_mid_q;
    end
  end

  // The reset port is part of the condition because the registered reset holds any value until the port's reset
  // has passed down its pipeline.
  always_ff @(posedge clk) begin
    if (rst_n && west_rst_n && clear_valid) begin
      no_access_before_clear: assert (access_valid == '0);
    end
  end

endmodule
