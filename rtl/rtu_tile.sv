// Traversal tile: ray slots, box tester, short stacks and outbound messages.
module rtu_tile
  import rtu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        node_valid,
  input  logic [SLOT_BITS-1:0]        node_slot,
  input  logic                        node_gen,
  input  logic [NODE_DATA_BITS-1:0]   node_data,

  input  logic                        cmd_valid,
  input  logic [1:0]                  cmd_kind,
  input  logic [SLOT_BITS-1:0]        cmd_slot,
  input  logic                        cmd_gen,
  input  logic [CMD_DATA_BITS-1:0]    cmd_data,

  output logic                        req_valid,
  output logic [SLOT_BITS-1:0]        req_slot,
  output logic                        req_gen,
  output logic [NODE_BITS-1:0]        req_node,
  input  logic                        req_credit,

  output logic                        msg_valid,
  output logic [2:0]                  msg_kind,
  output logic [SLOT_BITS-1:0]        msg_slot,
  output logic                        msg_gen,
  output logic [MSG_DATA_BITS-1:0]    msg_data,
  input  logic                        msg_credit,

  output logic                        busy,

  input  logic                        scan_en,
  input  logic [3:0]                  scan_in,
  output logic [3:0]                  scan_out
);

  // INPUT REGISTERS
  logic                      reset_n;
  logic                      node_valid_q;
  logic [SLOT_BITS-1:0]      node_slot_q;
  logic                      node_gen_q;
  logic [NODE_DATA_BITS-1:0] node_data_q;
  logic                      cmd_valid_q;
  logic [1:0]                cmd_kind_q;
  logic [SLOT_BITS-1:0]      cmd_slot_q;
  logic [SLOTS-1:0]          cmd_select_q;   // cmd_slot_q decoded
  logic                      cmd_gen_q;
  logic [CMD_DATA_BITS-1:0]  cmd_data_q;
  logic                      req_credit_q;
  logic                      msg_credit_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      node_valid_q <= 1'b0;
      cmd_valid_q <= 1'b0;
      req_credit_q <= 1'b0;
      msg_credit_q <= 1'b0;
    end else begin
      node_valid_q <= node_valid;
      cmd_valid_q <= cmd_valid;
      req_credit_q <= req_credit;
      msg_credit_q <= msg_credit;
    end
  end

  // The node word is held from its arrival until the next one, at least two cycles later, so the
  // tester takes it from this register in the cycle after, with the ray read from the file.
  always_ff @(posedge clk) begin
    if (node_valid) begin
      node_slot_q <= node_slot;
      node_gen_q <= node_gen;
      node_data_q <= node_data;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      cmd_kind_q <= cmd_kind;
      cmd_slot_q <= cmd_slot;
      for (int s = 0; s < SLOTS; s++) begin
        cmd_select_q[s] <= cmd_slot == SLOT_BITS'(s);
      end
      cmd_gen_q <= cmd_gen;
      cmd_data_q <= cmd_data;
    end
  end

  // REGISTER FILE
  logic                 install_first;
  logic                 install_second;
  logic                 refine_valid;
  logic [SLOT_BITS-1:0] refine_slot;
  logic [31:0]          refine_tmax;
  logic [31:0]          refine_primitive;
  logic [95:0]          tester_origin;
  logic [47:0]          tester_inv_dn;
  logic [47:0]          tester_inv_up;
  logic [31:0]          tester_tmin;
  logic [31:0]          tester_tmax;
  logic [SLOT_BITS-1:0] ahead_slot;
  logic [31:0]          ahead_tmax;
  logic [7:0]           ahead_flags;
  logic [31:0]          ahead_tag;
  logic [SLOTS-1:0]     response_select;
  logic [31:0]          response_tmax;
  logic                 response_has_hit;
  logic                 response_any_hit;
  logic [SLOTS-1:0]     result_select;
  logic [31:0]          result_tmax;
  logic                 result_has_hit;
  logic [31:0]          result_primitive;
  logic [31:0]          result_tag;

  // BOX TESTER
  logic                 tester_valid;
  logic                 sorted_valid;
  logic [SLOT_BITS-1:0] sorted_slot;
  logic                 sorted_gen;
  logic [3:0]           sorted_hit;
  logic [3:0][1:0]      sorted_type;
  logic [3:0][29:0]     sorted_index;
  logic [3:0][15:0]     sorted_dist;

  rtu_ray_file ray_file (
    .clk(clk),
    .install_first(install_first),
    .install_second(install_second),
    .install_slot(cmd_slot_q),
    .install_data(cmd_data_q),
    .refine_valid(refine_valid),
    .refine_slot(refine_slot),
    .refine_tmax(refine_tmax),
    .refine_primitive(refine_primitive),
    .tester_slot(node_slot_q),
    .tester_origin(tester_origin),
    .tester_inv_dn(tester_inv_dn),
    .tester_inv_up(tester_inv_up),
    .tester_tmin(tester_tmin),
    .tester_tmax(tester_tmax),
    .push_slot(ahead_slot),
    .push_tmax(ahead_tmax),
    .push_flags(ahead_flags),
    .push_tag(ahead_tag),
    .response_select(response_select),
    .response_tmax(response_tmax),
    .response_has_hit(response_has_hit),
    .response_any_hit(response_any_hit),
    .result_select(result_select),
    .result_tmax(result_tmax),
    .result_has_hit(result_has_hit),
    .result_primitive(result_primitive),
    .result_tag(result_tag)
  );

  rtu_box_tester box_tester (
    .clk(clk),
    .rst_n(reset_n),
    .in_valid(tester_valid),
    .in_slot(node_slot_q),
    .in_gen(node_gen_q),
    .in_node(node_data_q),
    .in_origin(tester_origin),
    .in_inv_dn(tester_inv_dn),
    .in_inv_up(tester_inv_up),
    .in_tmin(tester_tmin),
    .in_tmax(tester_tmax),
    .out_valid(sorted_valid),
    .out_slot(sorted_slot),
    .out_gen(sorted_gen),
    .out_hit(sorted_hit),
    .out_type(sorted_type),
    .out_index(sorted_index),
    .out_dist(sorted_dist)
  );

  // SHORT STACKS
  logic [SLOTS-1:0]                stack_install;
  logic [NODE_BITS-1:0]            stack_root;
  logic [SLOTS-1:0]                stack_compare;
  logic [16:0]                     stack_threshold;
  logic [SLOTS-1:0]                stack_cull;
  logic [SLOTS-1:0]                stack_clear;
  logic [SLOTS-1:0]                stack_push;
  logic [3:0]                      stack_keep;
  logic [3:0]                      spill_valid;
  logic [3:0][NODE_BITS-1:0]       spill_node;
  logic [3:0][15:0]                spill_dist;
  logic [4:0][2:0]                 spill_excess;
  logic [SLOTS-1:0]                stack_refill;
  logic [SLOTS-1:0]                stack_pop;
  logic [SLOTS-1:0]                pop_ready;
  logic [SLOTS-1:0][NODE_BITS-1:0] pop_node;
  logic [SLOTS-1:0]                stack_empty;
  logic [3:0][NODE_BITS-1:0]       child_node;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      child_node[c] = sorted_index[c][NODE_BITS-1:0];
    end
  end

  rtu_ray_stack ray_stack (
    .clk(clk),
    .rst_n(reset_n),
    .install_select(stack_install),
    .install_node(stack_root),
    .compare_select(stack_compare),
    .compare_threshold(stack_threshold),
    .cull_select(stack_cull),
    .cull_tmax(refine_tmax),
    .clear_select(stack_clear),
    .push_select(stack_push),
    .push_keep(stack_keep),
    .push_node(child_node),
    .push_dist(sorted_dist),
    .spill_valid(spill_valid),
    .spill_node(spill_node),
    .spill_dist(spill_dist),
    .spill_excess(spill_excess),
    .refill_select(stack_refill),
    .refill_node(cmd_data_q[23:0]),
    .refill_dist(cmd_data_q[39:24]),
    .pop_select(stack_pop),
    .pop_ready(pop_ready),
    .pop_node(pop_node),
    .empty(stack_empty)
  );

  // MESSAGE QUEUE
  logic                          queue_reserve;
  logic                          queue_return;
  logic [2:0]                    queue_pending;
  logic                          room_one;
  logic                          room_four;
  logic                          room_five;
  logic [2:0]                    write_count;
  logic [3:0][2:0]               write_kind;
  logic [SLOT_BITS-1:0]          write_slot;
  logic                          write_gen;
  logic [3:0][MSG_KEEP_BITS-1:0] write_data;
  logic                          queue_busy;

  rtu_msg_queue msg_queue (
    .clk(clk),
    .rst_n(reset_n),
    .reserve(queue_reserve),
    .reserve_return(queue_return),
    .pending(queue_pending),
    .room_one(room_one),
    .room_four(room_four),
    .room_five(room_five),
    .write_count(write_count),
    .write_kind(write_kind),
    .write_slot(write_slot),
    .write_gen(write_gen),
    .write_data(write_data),
    .credit(msg_credit_q),
    .msg_valid(msg_valid),
    .msg_kind(msg_kind),
    .msg_slot(msg_slot),
    .msg_gen(msg_gen),
    .msg_data(msg_data),
    .busy(queue_busy)
  );

  // SLOT CONTROL
  logic control_busy;

  rtu_tile_ctrl tile_ctrl (
    .clk(clk),
    .rst_n(reset_n),
    .node_valid(node_valid_q),
    .node_slot(node_slot_q),
    .node_gen(node_gen_q),
    .tester_valid(tester_valid),
    .cmd_valid(cmd_valid_q),
    .cmd_kind(cmd_kind_q),
    .cmd_slot(cmd_slot_q),
    .cmd_select(cmd_select_q),
    .cmd_gen(cmd_gen_q),
    .cmd_data(cmd_data_q),
    .sorted_valid(sorted_valid),
    .sorted_slot(sorted_slot),
    .sorted_gen(sorted_gen),
    .sorted_hit(sorted_hit),
    .sorted_type(sorted_type),
    .sorted_index(sorted_index),
    .sorted_dist(sorted_dist),
    .install_first(install_first),
    .install_second(install_second),
    .refine_valid(refine_valid),
    .refine_slot(refine_slot),
    .refine_tmax(refine_tmax),
    .refine_primitive(refine_primitive),
    .ahead_slot(ahead_slot),
    .ahead_tmax(ahead_tmax),
    .ahead_flags(ahead_flags),
    .ahead_tag(ahead_tag),
    .response_select(response_select),
    .response_tmax(response_tmax),
    .response_has_hit(response_has_hit),
    .response_any_hit(response_any_hit),
    .result_select(result_select),
    .result_tmax(result_tmax),
    .result_has_hit(result_has_hit),
    .result_primitive(result_primitive),
    .result_tag(result_tag),
    .stack_install(stack_install),
    .stack_root(stack_root),
    .stack_compare(stack_compare),
    .stack_threshold(stack_threshold),
    .stack_cull(stack_cull),
    .stack_clear(stack_clear),
    .stack_push(stack_push),
    .stack_keep(stack_keep),
    .spill_valid(spill_valid),
    .spill_node(spill_node),
    .spill_dist(spill_dist),
    .spill_excess(spill_excess),
    .stack_refill(stack_refill),
    .stack_pop(stack_pop),
    .pop_ready(pop_ready),
    .pop_node(pop_node),
    .stack_empty(stack_empty),
    .queue_reserve(queue_reserve),
    .queue_return(queue_return),
    .queue_pending(queue_pending),
    .room_one(room_one),
    .room_four(room_four),
    .room_five(room_five),
    .write_count(write_count),
    .write_kind(write_kind),
    .write_slot(write_slot),
    .write_gen(write_gen),
    .write_data(write_data),
    .req_credit(req_credit_q),
    .req_valid(req_valid),
    .req_slot(req_slot),
    .req_gen(req_gen),
    .req_node(req_node),
    .busy(control_busy)
  );

  // BUSY
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
    end else begin
      busy <= control_busy | queue_busy | node_valid_q | cmd_valid_q;
    end
  end

  // Scan chains are stitched after synthesis.
  assign scan_out = 4'd0;

endmodule
