// Slot control of the tile: node requests, push, refine, refill, retire and credits.
module rtu_tile_ctrl
  import rtu_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // NODE INPUT REGISTER
  input  logic                            node_valid,
  input  logic [SLOT_BITS-1:0]            node_slot,
  input  logic                            node_gen,
  output logic                            tester_valid,

  // COMMAND INPUT REGISTER
  input  logic                            cmd_valid,
  input  logic [1:0]                      cmd_kind,
  input  logic [SLOT_BITS-1:0]            cmd_slot,
  input  logic [SLOTS-1:0]                cmd_select,
  input  logic                            cmd_gen,
  input  logic [CMD_DATA_BITS-1:0]        cmd_data,

  // SORTED CHILDREN
  input  logic                            sorted_valid,
  input  logic [SLOT_BITS-1:0]            sorted_slot,
  input  logic                            sorted_gen,
  input  logic [3:0]                      sorted_hit,
  input  logic [3:0][1:0]                 sorted_type,
  input  logic [3:0][29:0]                sorted_index,
  input  logic [3:0][15:0]                sorted_dist,

  // REGISTER FILE
  output logic                            install_first,
  output logic                            install_second,
  output logic                            refine_valid,
  output logic [SLOT_BITS-1:0]            refine_slot,
  output logic [31:0]                     refine_tmax,
  output logic [31:0]                     refine_primitive,
  output logic [SLOT_BITS-1:0]            ahead_slot,
  input  logic [31:0]                     ahead_tmax,
  input  logic [7:0]                      ahead_flags,
  input  logic [31:0]                     ahead_tag,
  output logic [SLOTS-1:0]                response_select,
  input  logic [31:0]                     response_tmax,
  input  logic                            response_has_hit,
  input  logic                            response_any_hit,
  output logic [SLOTS-1:0]                result_select,
  input  logic [31:0]                     result_tmax,
  input  logic                            result_has_hit,
  input  logic [31:0]                     result_primitive,
  input  logic [31:0]                     result_tag,

  // SHORT STACKS
  output logic [SLOTS-1:0]                stack_install,
  output logic [NODE_BITS-1:0]            stack_root,
  output logic [SLOTS-1:0]                stack_compare,
  output logic [16:0]                     stack_threshold,
  output logic [SLOTS-1:0]                stack_cull,
  output logic [SLOTS-1:0]                stack_clear,
  output logic [SLOTS-1:0]                stack_push,
  output logic [3:0]                      stack_keep,
  input  logic [3:0]                      spill_valid,
  input  logic [3:0][NODE_BITS-1:0]       spill_node,
  input  logic [3:0][15:0]                spill_dist,
  input  logic [4:0][2:0]                 spill_excess,
  output logic [SLOTS-1:0]                stack_refill,
  output logic [SLOTS-1:0]                stack_pop,
  input  logic [SLOTS-1:0]                pop_ready,
  input  logic [SLOTS-1:0][NODE_BITS-1:0] pop_node,
  input  logic [SLOTS-1:0]                stack_empty,

  // MESSAGE QUEUE
  output logic                            queue_reserve,
  output logic                            queue_return,
  output logic [2:0]                      queue_pending,
  input  logic                            room_one,
  input  logic                            room_four,
  input  logic                            room_five,
  output logic [2:0]                      write_count,
  output logic [3:0][2:0]                 write_kind,
  output logic [SLOT_BITS-1:0]            write_slot,
  output logic                            write_gen,
  output logic [3:0][MSG_KEEP_BITS-1:0]   write_data,

  // NODE REQUESTS
  input  logic                            req_credit,
  output logic                            req_valid,
  output logic [SLOT_BITS-1:0]            req_slot,
  output logic                            req_gen,
  output logic [NODE_BITS-1:0]            req_node,

  output logic                            busy
);

  // Set by the first reset and read by the assertions alone. The tile's reset comes from a register at the top,
  // which holds any value until the top's reset has reached it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  localparam int REQ_CREDIT_BITS = $clog2(REQ_CREDITS + 1);

  function automatic logic [SLOTS-1:0] decode(input logic [SLOT_BITS-1:0] slot);
    logic [SLOTS-1:0] select;
    for (int s = 0; s < SLOTS; s++) begin
      select[s] = slot == SLOT_BITS'(s);
    end
    return select;
  endfunction

  function automatic logic [SLOT_BITS-1:0] encode(input logic [SLOTS-1:0] select);
    logic [SLOT_BITS-1:0] slot;
    slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      slot = slot | ({SLOT_BITS{select[s]}} & SLOT_BITS'(s));
    end
    return slot;
  endfunction

  // First requester at or after the start slot, wrapping round.
  function automatic logic [SLOTS-1:0] round_robin(input logic [SLOTS-1:0] request, input logic [SLOTS-1:0] start);
    logic [2*SLOTS-1:0] doubled;
    logic [2*SLOTS-1:0] masked;
    logic [2*SLOTS-1:0] first;
    doubled = {request, request};
    masked = doubled & ~((2*SLOTS)'(start) - (2*SLOTS)'(1));
    first = masked & ~(masked - (2*SLOTS)'(1));
    return first[SLOTS-1:0] | first[2*SLOTS-1:SLOTS];
  endfunction

  function automatic logic [SLOTS-1:0] rotate(input logic [SLOTS-1:0] select);
    return {select[SLOTS-2:0], select[SLOTS-1]};
  endfunction

  function automatic logic [2:0] count_four(input logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  // Unsigned key that orders bf16 values as numbers, for distances written with +0 for zero.
  function automatic logic [15:0] order_key(input logic [15:0] value);
    return value[15] ? ~value : {1'b1, value[14:0]};
  endfunction

  // Threshold of an FP32 t-max for bf16 distances: a distance d is within the t-max exactly when
  // {order_key(d), 1} is at most this. The low bit is clear when the t-max lies strictly below its
  // upper half, which is the case for a negative value with a nonzero lower half, so no carry is needed.
  function automatic logic [16:0] threshold_key(input logic [31:0] value);
    logic [15:0] upper;
    upper = (value[30:0] == 31'd0) ? 16'd0 : value[31:16];
    return {order_key(upper), !(value[31] && value[15:0] != 16'd0)};
  endfunction

  // SLOT STATE
  logic [SLOTS-1:0]                       active;
  logic [SLOTS-1:0]                       generation;
  logic [SLOTS-1:0]                       ended;
  logic [SLOTS-1:0]                       continued;
  logic [SLOTS-1:0]                       node_wait;     // node request outstanding
  logic [SLOTS-1:0]                       refill_wait;   // refill outstanding
  logic [SLOTS-1:0][LEAF_COUNT_BITS-1:0]  leaf_count;
  logic [SLOTS-1:0][SPILL_COUNT_BITS-1:0] spill_count;
  logic                                   install_open;  // first beat taken, second due

  // NODE CHECK
  logic [SLOTS-1:0] node_select;
  logic             node_live;

  assign node_select = decode(node_slot);
  assign node_live = (node_select & active & ~(generation ^ {SLOTS{node_gen}})) != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tester_valid <= 1'b0;
    end else begin
      tester_valid <= node_valid & node_live;
    end
  end

  // COMMAND DECODE
  logic             cmd_live;
  logic             leaf_response;
  logic             refill_response;
  logic             compare_busy;

  assign cmd_live = (cmd_select & active & ~(generation ^ {SLOTS{cmd_gen}})) != '0;
  assign install_first = cmd_valid && cmd_kind == CMD_INSTALL0 && cmd_select != '0;
  assign install_second = cmd_valid && cmd_kind == CMD_INSTALL1 && cmd_select != '0;
  assign leaf_response = cmd_valid && cmd_kind == CMD_LEAF_RESPONSE && cmd_live;
  assign refill_response = cmd_valid && cmd_kind == CMD_REFILL && cmd_live;
  assign compare_busy = cmd_valid & cmd_kind[1];
  assign response_select = cmd_select;

  // REFINE COMPARE
  // Compare stage of a leaf response or refill. A refine written in this cycle is not yet in the file,
  // so its t-max is compared directly when it is for the same slot.
  logic        refine_end;
  logic        response_valid;
  logic [31:0] command_distance;
  logic        file_less;
  logic        file_equal;
  logic        forward_less;
  logic        forward_equal;
  logic        command_forward;
  logic        command_ended;
  logic        accept;
  logic        refill_keep;

  assign command_distance = cmd_kind[0] ? {cmd_data[39:24], 16'd0} : cmd_data[31:0];

  rtu_float_compare against_file (
    .a(command_distance),
    .b(response_tmax),
    .less(file_less),
    .equal(file_equal)
  );

  rtu_float_compare against_refine (
    .a(command_distance),
    .b(refine_tmax),
    .less(forward_less),
    .equal(forward_equal)
  );

  assign command_forward = refine_valid && refine_slot == cmd_slot;
  assign command_ended = ((cmd_select & ended) != '0) || (refine_end && refine_slot == cmd_slot);

  always_comb begin
    accept = 1'b0;
    refill_keep = 1'b0;
    if (command_forward) begin
      accept = forward_less;
      refill_keep = forward_less | forward_equal;
    end else begin
      accept = file_less | (file_equal & !response_has_hit);
      refill_keep = file_less | file_equal;
    end
    accept = accept & leaf_response & cmd_data[64] & !command_ended;
    refill_keep = refill_keep & refill_response & !command_ended;
  end

  // REFINE WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      refine_valid <= 1'b0;
      refine_end <= 1'b0;
    end else begin
      response_valid <= leaf_response;
      refine_valid <= accept;
      refine_end <= accept & cmd_data[65] & response_any_hit;
    end
  end

  logic [SLOTS-1:0] refine_select;
  logic [SLOTS-1:0] end_select;
  logic [16:0]      refine_threshold;

  always_ff @(posedge clk) begin
    refine_slot <= cmd_slot;
    refine_select <= cmd_select;
    refine_tmax <= cmd_data[31:0];
    refine_threshold <= stack_threshold;
    refine_primitive <= cmd_data[63:32];
  end

  assign end_select = refine_select & {SLOTS{refine_end}};

  assign stack_compare = cmd_select;
  assign stack_threshold = threshold_key(cmd_data[31:0]);
  assign stack_cull = refine_select & {SLOTS{refine_valid}};
  assign stack_clear = end_select;
  assign stack_refill = cmd_select & {SLOTS{refill_keep}};

  // INSTALL
  always_ff @(posedge clk) begin
    if (install_first) begin
      stack_root <= cmd_data[159:136];
    end
  end

  assign stack_install = cmd_select & {SLOTS{install_second}};

  // PUSH SLOT AHEAD
  // The tester's latency is fixed, so the pushing slot is known a cycle before its children. Its t-max,
  // flags, tag and spill count are read then, with a refine of that cycle taken in, and the push cycle
  // starts from these registers instead of fanning out the tester's slot.
  logic [TESTER_LATENCY-2:0]                shadow_valid;
  logic [TESTER_LATENCY-2:0][SLOT_BITS-1:0] shadow_slot;
  logic [SLOT_BITS-1:0]                     push_slot;
  logic [SLOTS-1:0]                         push_select;
  logic [31:0]                              push_tmax;
  logic [16:0]                              push_threshold;
  logic [7:0]                               push_flags;
  logic [31:0]                              push_tag;
  logic [SPILL_COUNT_BITS-1:0]              push_spill_count;
  logic [SPILL_COUNT_BITS-1:0]              ahead_spill_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_valid <= '0;
    end else begin
      shadow_valid <= {shadow_valid[TESTER_LATENCY-3:0], tester_valid};
    end
  end

  always_ff @(posedge clk) begin
    shadow_slot <= {shadow_slot[TESTER_LATENCY-3:0], node_slot};
  end

  assign ahead_slot = shadow_slot[TESTER_LATENCY-2];

  always_comb begin
    ahead_spill_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      ahead_spill_count = ahead_spill_count | ({SPILL_COUNT_BITS{ahead_slot == SLOT_BITS'(s)}} & spill_count[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (shadow_valid[TESTER_LATENCY-2]) begin
      push_slot <= ahead_slot;
      push_select <= decode(ahead_slot);
      push_tmax <= (refine_valid && refine_slot == ahead_slot) ? refine_tmax : ahead_tmax;
      push_threshold <= (refine_valid && refine_slot == ahead_slot) ? refine_threshold : threshold_key(ahead_tmax);
      push_flags <= ahead_flags;
      push_tag <= ahead_tag;
      push_spill_count <= ahead_spill_count;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && sorted_valid) begin
      sorted_slot_ahead: assert (sorted_slot == push_slot);
    end
  end

  // PUSH
  // The t-max in force is the file's, or the refine's of this cycle for the same slot. Both are held
  // as thresholds for bf16 distances, so the cull of the children is a 17-bit compare of keys.
  logic             push_forward;
  logic             push_kill;
  logic             push_valid;
  logic [16:0]      threshold_in_force;
  logic [3:0]       keep;
  logic [3:0]       push_leaf;
  logic [31:0]      tmax_in_force;

  assign push_forward = refine_valid && refine_slot == push_slot;
  assign push_kill = ((push_select & ended) != '0) || (refine_end && refine_slot == push_slot);
  assign push_valid = sorted_valid & !push_kill;
  assign tmax_in_force = push_forward ? refine_tmax : push_tmax;
  assign threshold_in_force = push_forward ? refine_threshold : push_threshold;

  for (genvar c = 0; c < 4; c++) begin : g_push_cull
    assign keep[c] = push_valid & sorted_hit[c] & ({order_key(sorted_dist[c]), 1'b1} <= threshold_in_force);
    assign stack_keep[c] = keep[c] & (sorted_type[c] == CHILD_INTERNAL);
    assign push_leaf[c] = keep[c] & (sorted_type[c] == CHILD_LEAF);
  end

  assign stack_push = push_select & {SLOTS{push_valid}};

  // MESSAGE COUNT
  // Leaves and spills of the push, from one-hot counts of the kept leaves and kept internal children,
  // so that the late cull only selects among sums formed from the live mask.
  logic [4:0] leaf_kept;
  logic [4:0] internal_kept;
  logic [2:0] push_count;

  always_comb begin
    leaf_kept = '0;
    internal_kept = '0;
    leaf_kept[count_four(push_leaf)] = 1'b1;
    internal_kept[count_four(stack_keep)] = 1'b1;
    push_count = '0;
    for (int m = 0; m <= 4; m++) begin
      for (int n = 0; n + m <= 4; n++) begin
        push_count = push_count | ({3{leaf_kept[m] & internal_kept[n]}} & (3'(m) + spill_excess[n]));
      end
    end
  end
  assign queue_return = sorted_valid;

  // MESSAGE BUILD REGISTER
  // The push's messages are formatted and written in the next cycle. Their entries stay counted as
  // pending until then, so the room seen by new reservations is exact.
  logic                          build_valid;
  logic [2:0]                    build_count;
  logic [SLOT_BITS-1:0]          build_slot;
  logic [SLOTS-1:0]              build_select;
  logic                          build_gen;
  logic [31:0]                   build_tmax;
  logic [7:0]                    build_flags;
  logic [31:0]                   build_tag;
  logic [3:0]                    build_leaf;
  logic [3:0][29:0]              build_leaf_address;
  logic [3:0]                    build_spill;
  logic [3:0][NODE_BITS-1:0]     build_spill_node;
  logic [3:0][15:0]              build_spill_dist;
  logic [SPILL_COUNT_BITS-1:0]   build_spill_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_valid <= 1'b0;
    end else begin
      build_valid <= push_valid && (push_leaf != '0 || spill_valid != '0);
    end
  end

  always_ff @(posedge clk) begin
    build_count <= push_count;
    build_slot <= push_slot;
    build_select <= push_select;
    build_gen <= sorted_gen;
    build_tmax <= tmax_in_force;
    build_flags <= push_flags;
    build_tag <= push_tag;
    build_leaf <= push_leaf;
    build_spill <= spill_valid;
    build_spill_node <= spill_node;
    build_spill_dist <= spill_dist;
    build_spill_base <= push_spill_count;
    for (int c = 0; c < 4; c++) begin
      build_leaf_address[c] <= sorted_index[c];
    end
  end

  assign queue_pending = build_valid ? build_count : 3'd0;

  // SPILL COUNT AT THE BUILD
  // The spill count, the continued flag and the leaf count of the pushing slot are updated in the
  // build cycle from the registered push. Nothing reads them for that slot in between: refill and
  // retire wait while a build is valid, and the slot's next push is a node round trip away.
  logic [SPILL_COUNT_BITS+2:0] spill_total;
  logic                        region_overflow;
  logic [SPILL_COUNT_BITS-1:0] spill_count_after;
  logic [SLOTS-1:0]            build_update;

  assign spill_total = (SPILL_COUNT_BITS + 3)'(build_spill_base) + (SPILL_COUNT_BITS + 3)'(count_four(build_spill));
  assign region_overflow = spill_total > (SPILL_COUNT_BITS + 3)'(REGION);
  assign spill_count_after = region_overflow ? SPILL_COUNT_BITS'(REGION) : spill_total[SPILL_COUNT_BITS-1:0];
  assign build_update = build_select & {SLOTS{build_valid}};

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && shadow_valid[TESTER_LATENCY-2] && build_valid) begin
      spill_count_settled: assert (build_slot != ahead_slot);
    end
  end

  // MESSAGE BUILD
  // Leaves first in sorted order, then spills deepest first. Spill k is entry k + 2 of the old stack,
  // and its entry number counts the spills below it.
  logic [7:0][2:0]            candidate_kind;
  logic [7:0]                 candidate_valid;
  logic [7:0][29:0]           candidate_index;
  logic [7:0][15:0]           candidate_dist;
  logic [7:0][7:0]            candidate_entry;
  logic [7:0][2:0]            candidate_rank;
  logic [3:0][2:0]            lane_kind;
  logic [3:0][29:0]           lane_index;
  logic [3:0][15:0]           lane_dist;
  logic [3:0][7:0]            lane_entry;
  logic [3:0][MSG_KEEP_BITS-1:0] build_data;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      candidate_valid[c] = build_leaf[c];
      candidate_kind[c] = MSG_LEAF;
      candidate_index[c] = build_leaf_address[c];
      candidate_dist[c] = '0;
      candidate_entry[c] = '0;
    end
    for (int k = 0; k < 4; k++) begin
      logic [7:0] entry_number;
      entry_number = 8'(build_spill_base);
      for (int d = k + 1; d < 4; d++) begin
        entry_number = entry_number + 8'(build_spill[d]);
      end
      candidate_valid[7 - k] = build_spill[k];
      candidate_kind[7 - k] = (entry_number < 8'(REGION)) ? MSG_SPILL : MSG_CONTINUATION;
      candidate_index[7 - k] = 30'(build_spill_node[k]);
      candidate_dist[7 - k] = build_spill_dist[k];
      candidate_entry[7 - k] = entry_number;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      candidate_rank[i] = '0;
      for (int k = 0; k < i; k++) begin
        candidate_rank[i] = candidate_rank[i] + 3'(candidate_valid[k]);
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lane_kind[j] = '0;
      lane_index[j] = '0;
      lane_dist[j] = '0;
      lane_entry[j] = '0;
      for (int i = j; i < 8; i++) begin
        if (candidate_valid[i] && candidate_rank[i] == 3'(j)) begin
          lane_kind[j] = lane_kind[j] | candidate_kind[i];
          lane_index[j] = lane_index[j] | candidate_index[i];
          lane_dist[j] = lane_dist[j] | candidate_dist[i];
          lane_entry[j] = lane_entry[j] | candidate_entry[i];
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      build_data[j] = '0;
      case (lane_kind[j])
        MSG_LEAF: begin
          build_data[j][29:0] = lane_index[j];
          build_data[j][63:32] = build_tmax;
          build_data[j][71:64] = build_flags;
        end
        MSG_SPILL: begin
          build_data[j][23:0] = lane_index[j][23:0];
          build_data[j][39:24] = lane_dist[j];
          build_data[j][47:40] = lane_entry[j];
        end
        default: begin
          build_data[j][31:0] = build_tag;
          build_data[j][63:32] = build_tmax;
          build_data[j][87:64] = lane_index[j][23:0];
        end
      endcase
    end
  end

  // REFILL REQUEST AND RETIRE
  // One of them per cycle, outside the message build cycle, and a retire waits while a leaf response
  // or refill is in its compare stage. The message is formatted for the round robin's pick whether or
  // not it goes, so that the room check and the build stay off the data path.
  logic [SLOTS-1:0] refill_ready;
  logic [SLOTS-1:0] retire_ready;
  logic [SLOTS-1:0] single_request;
  logic             single_go;
  logic [SLOTS-1:0] single_start;
  logic [SLOTS-1:0] single_pick;
  logic [SLOTS-1:0] single_grant;
  logic [SLOTS-1:0] refill_grant;
  logic [SLOTS-1:0] retire_grant;
  logic             single_is_refill;
  logic [SPILL_COUNT_BITS-1:0] granted_spill_count;
  logic [MSG_KEEP_BITS-1:0]    single_data;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      refill_ready[s] = active[s] & !ended[s] & !end_select[s] & stack_empty[s] & (spill_count[s] != '0)
                        & !node_wait[s] & !refill_wait[s];
      retire_ready[s] = active[s] & (ended[s] | (stack_empty[s] & (spill_count[s] == '0))) & !node_wait[s]
                        & !refill_wait[s] & (leaf_count[s] == '0);
    end
  end

  assign single_request = refill_ready | (retire_ready & {SLOTS{!compare_busy}});
  assign single_go = (single_request != '0) & !build_valid & room_one;
  assign single_pick = round_robin(single_request, single_start);
  assign single_grant = single_pick & {SLOTS{single_go}};
  assign refill_grant = single_grant & refill_ready;
  assign retire_grant = single_grant & ~refill_ready;
  assign single_is_refill = (single_pick & refill_ready) != '0;
  assign result_select = single_pick;

  always_comb begin
    granted_spill_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      granted_spill_count = granted_spill_count | ({SPILL_COUNT_BITS{single_pick[s]}} & spill_count[s]);
    end
  end

  always_comb begin
    single_data = '0;
    if (single_is_refill) begin
      single_data[47:40] = 8'(granted_spill_count - SPILL_COUNT_BITS'(1));
    end else begin
      single_data[31:0] = result_tag;
      single_data[63:32] = result_tmax;
      single_data[95:64] = result_has_hit ? result_primitive : 32'd0;
      single_data[96] = result_has_hit;
      single_data[97] = (single_pick & ended) != '0;
      single_data[98] = (single_pick & continued) != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      single_start <= SLOTS'(1);
    end else if (single_go) begin
      single_start <= rotate(single_grant);
    end
  end

  // QUEUE WRITE
  // Lanes beyond the count are not written, so only lane 0 chooses between the build and the single
  // message, and only the count depends on whether the single message goes.
  always_comb begin
    write_kind = lane_kind;
    write_data = build_data;
    if (build_valid) begin
      write_count = build_count;
      write_slot = build_slot;
      write_gen = build_gen;
    end else begin
      write_count = {2'b00, single_go};
      write_slot = encode(single_pick);
      write_gen = (single_pick & generation) != '0;
      write_kind[0] = single_is_refill ? MSG_REFILL : MSG_RESULT;
      write_data[0] = single_data;
    end
  end

  // NODE REQUEST
  logic [REQ_CREDIT_BITS-1:0] req_credits;
  logic [SLOTS-1:0]           request_ready;
  logic                       request_go;
  logic [SLOTS-1:0]           request_start;
  logic [SLOTS-1:0]           request_grant;
  logic [NODE_BITS-1:0]       granted_node;

  assign request_ready = active & ~ended & ~node_wait & pop_ready;
  assign request_go = (request_ready != '0) && (req_credits != '0) && (single_go ? room_five : room_four);
  assign request_grant = round_robin(request_ready, request_start) & {SLOTS{request_go}};
  assign stack_pop = request_grant;
  assign queue_reserve = request_go;

  always_comb begin
    granted_node = '0;
    for (int s = 0; s < SLOTS; s++) begin
      granted_node = granted_node | ({NODE_BITS{request_grant[s]}} & pop_node[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_start <= SLOTS'(1);
      req_valid <= 1'b0;
    end else begin
      req_valid <= request_go;
      if (request_go) begin
        request_start <= rotate(request_grant);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_go) begin
      req_slot <= encode(request_grant);
      req_gen <= (request_grant & generation) != '0;
      req_node <= granted_node;
    end
  end

  // A credit that would take the count beyond its reset value is ignored.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_credits <= REQ_CREDIT_BITS'(REQ_CREDITS);
    end else if (request_go && !req_credit) begin
      req_credits <= req_credits - REQ_CREDIT_BITS'(1);
    end else if (req_credit && !request_go && req_credits != REQ_CREDIT_BITS'(REQ_CREDITS)) begin
      req_credits <= req_credits + REQ_CREDIT_BITS'(1);
    end
  end

  // SLOT STATE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_open <= 1'b0;
    end else if (install_first) begin
      install_open <= 1'b1;
    end else if (install_second) begin
      install_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n) begin
        active[s] <= 1'b0;
        generation[s] <= 1'b0;
        ended[s] <= 1'b0;
        continued[s] <= 1'b0;
        node_wait[s] <= 1'b0;
        refill_wait[s] <= 1'b0;
        leaf_count[s] <= '0;
        spill_count[s] <= '0;
      end else if (stack_install[s]) begin
        active[s] <= 1'b1;
        generation[s] <= !generation[s];
        ended[s] <= 1'b0;
        continued[s] <= 1'b0;
        node_wait[s] <= 1'b0;
        refill_wait[s] <= 1'b0;
        leaf_count[s] <= '0;
        spill_count[s] <= '0;
      end else begin
        if (retire_grant[s]) begin
          active[s] <= 1'b0;
        end

        if (end_select[s]) begin
          ended[s] <= 1'b1;
        end

        if (build_update[s] && region_overflow) begin
          continued[s] <= 1'b1;
        end

        if (request_grant[s]) begin
          node_wait[s] <= 1'b1;
        end else if (sorted_valid && push_select[s]) begin
          node_wait[s] <= 1'b0;
        end

        if (refill_grant[s]) begin
          refill_wait[s] <= 1'b1;
        end else if (refill_response && cmd_select[s]) begin
          refill_wait[s] <= 1'b0;
        end

        leaf_count[s] <= leaf_count[s] + (build_update[s] ? LEAF_COUNT_BITS'(count_four(build_leaf)) : '0)
                         - LEAF_COUNT_BITS'(response_valid & refine_select[s]);

        if (end_select[s]) begin
          spill_count[s] <= '0;
        end else if (build_update[s]) begin
          spill_count[s] <= spill_count_after;
        end else if (refill_grant[s]) begin
          spill_count[s] <= spill_count[s] - SPILL_COUNT_BITS'(1);
        end
      end
    end
  end

  assign busy = (active != '0) || install_open || tester_valid || response_valid || build_valid || req_valid
                || (req_credits != REQ_CREDIT_BITS'(REQ_CREDITS));

endmodule
