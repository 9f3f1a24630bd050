// Short stacks of the ray slots: cull, compaction on push, spill selection and pop.
module rtu_ray_stack
  import rtu_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // INSTALL
  input  logic [SLOTS-1:0]                install_select,
  input  logic [NODE_BITS-1:0]            install_node,

  // REFINE COMPARE, CULL AND WALK END
  input  logic [SLOTS-1:0]                compare_select,  // slot of the response in the compare stage
  input  logic [16:0]                     compare_threshold,  // threshold of the response's distance
  input  logic [SLOTS-1:0]                cull_select,
  input  logic [31:0]                     cull_tmax,
  input  logic [SLOTS-1:0]                clear_select,

  // CHILD PUSH
  input  logic [SLOTS-1:0]                push_select,
  input  logic [3:0]                      push_keep,
  input  logic [3:0][NODE_BITS-1:0]       push_node,
  input  logic [3:0][15:0]                push_dist,
  output logic [3:0]                      spill_valid,   // entries 2 to 5 of the pushing slot
  output logic [3:0][NODE_BITS-1:0]       spill_node,
  output logic [3:0][15:0]                spill_dist,
  output logic [4:0][2:0]                 spill_excess,  // spills if n children are kept, for n = 0 to 4

  // REFILL PUSH
  input  logic [SLOTS-1:0]                refill_select,
  input  logic [NODE_BITS-1:0]            refill_node,
  input  logic [15:0]                     refill_dist,

  // POP
  input  logic [SLOTS-1:0]                pop_select,
  output logic [SLOTS-1:0]                pop_ready,
  output logic [SLOTS-1:0][NODE_BITS-1:0] pop_node,
  output logic [SLOTS-1:0]                empty
);

  // Set by the first reset and read by the assertions alone. The tile's reset comes from a register at the top,
  // which holds any value until the top's reset has reached it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Entry 0 is the top of each stack.
  logic [SLOTS-1:0][STACK_DEPTH-1:0]                valid;
  logic [SLOTS-1:0][STACK_DEPTH-1:0][NODE_BITS-1:0] node;
  logic [SLOTS-1:0][STACK_DEPTH-1:0][15:0] entry_dist;

  // Unsigned key that orders bf16 values as numbers.
  function automatic logic [15:0] order_key(input logic [15:0] value);
    return value[15] ? ~value : {1'b1, value[14:0]};
  endfunction

  // REFINE COMPARE
  // Each entry that the compared slot holds in the next cycle is checked against the response's
  // distance a cycle ahead of the cull: the entries it holds now and the children pushed now. The
  // refine then culls from these registered bits instead of comparing in the write cycle.
  logic [STACK_DEPTH-1:0][15:0] compare_dist;
  logic [STACK_DEPTH-1:0]       old_beyond;
  logic [3:0]                   child_beyond;
  logic [STACK_DEPTH-1:0]       new_beyond;
  logic [STACK_DEPTH-1:0]       beyond;

  always_comb begin
    compare_dist = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int e = 0; e < STACK_DEPTH; e++) begin
        compare_dist[e] = compare_dist[e] | ({16{compare_select[s]}} & entry_dist[s][e]);
      end
    end
  end

  always_comb begin
    for (int e = 0; e < STACK_DEPTH; e++) begin
      old_beyond[e] = {order_key(compare_dist[e]), 1'b1} > compare_threshold;
    end
    for (int c = 0; c < 4; c++) begin
      child_beyond[c] = {order_key(push_dist[c]), 1'b1} > compare_threshold;
    end
  end

  always_ff @(posedge clk) begin
    if ((compare_select & push_select) != '0) begin
      beyond <= new_beyond;
    end else begin
      beyond <= old_beyond;
    end
  end

  // REFINE CULL
  logic [SLOTS-1:0][STACK_DEPTH-1:0] live;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      live[s] = valid[s] & ~({STACK_DEPTH{cull_select[s]}} & beyond);
    end
  end

  // The registered bits must agree with the write cycle's own order of each live entry and the new t-max.
  function automatic logic [31:0] fp32_order(input logic [31:0] value);
    if (value[30:0] == 31'd0) begin
      return 32'h8000_0000;
    end
    return value[31] ? ~value : {1'b1, value[30:0]};
  endfunction

  logic [STACK_DEPTH-1:0] cull_valid;
  logic [STACK_DEPTH-1:0] cull_beyond;

  always_comb begin
    cull_valid = '0;
    cull_beyond = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int e = 0; e < STACK_DEPTH; e++) begin
        if (cull_select[s]) begin
          cull_valid[e] = valid[s][e];
          cull_beyond[e] = fp32_order({entry_dist[s][e], 16'd0}) > fp32_order(cull_tmax);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && cull_select != '0) begin
      cull_ahead: assert (((cull_beyond ^ beyond) & cull_valid) == '0);
    end
  end

  // POP
  logic [SLOTS-1:0][STACK_DEPTH-1:0] top;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      top[s] = live[s] & ~(live[s] - STACK_DEPTH'(1));
      pop_ready[s] = (live[s] != '0) & !clear_select[s];
      empty[s] = valid[s] == '0;
      pop_node[s] = '0;
      for (int e = 0; e < STACK_DEPTH; e++) begin
        pop_node[s] = pop_node[s] | ({NODE_BITS{top[s][e]}} & node[s][e]);
      end
    end
  end

  // OLD ENTRIES
  logic [STACK_DEPTH-1:0][NODE_BITS-1:0] old_node;
  logic [STACK_DEPTH-1:0][15:0]          old_dist;
  logic [STACK_DEPTH-1:0]                old_live;

  always_comb begin
    old_node = '0;
    old_dist = '0;
    old_live = '0;
    for (int s = 0; s < SLOTS; s++) begin
      old_live = old_live | ({STACK_DEPTH{push_select[s]}} & live[s]);
      for (int e = 0; e < STACK_DEPTH; e++) begin
        old_node[e] = old_node[e] | ({NODE_BITS{push_select[s]}} & node[s][e]);
        old_dist[e] = old_dist[e] | ({16{push_select[s]}} & entry_dist[s][e]);
      end
    end
  end

  // COMPACTION
  // The live old entries are packed among themselves, which needs only the live mask, and then move
  // down by the number of kept children, which arrives late from the push cull.
  logic [STACK_DEPTH-1:0][2:0]           old_rank;
  logic [STACK_DEPTH-1:0]                packed_valid;
  logic [STACK_DEPTH-1:0][NODE_BITS-1:0] packed_node;
  logic [STACK_DEPTH-1:0][15:0]          packed_dist;
  logic [STACK_DEPTH-1:0]                packed_beyond;
  logic [3:0][1:0]                       child_rank;
  logic [4:0]                            kept;           // one-hot number of kept children
  logic [STACK_DEPTH-1:0]                new_valid;
  logic [STACK_DEPTH-1:0][NODE_BITS-1:0] new_node;
  logic [STACK_DEPTH-1:0][15:0]          new_dist;

  always_comb begin
    for (int e = 0; e < STACK_DEPTH; e++) begin
      old_rank[e] = '0;
      for (int k = 0; k < e; k++) begin
        old_rank[e] = old_rank[e] + 3'(old_live[k]);
      end
    end
  end

  always_comb begin
    for (int m = 0; m < STACK_DEPTH; m++) begin
      packed_valid[m] = 1'b0;
      packed_node[m] = '0;
      packed_dist[m] = '0;
      packed_beyond[m] = 1'b0;
      for (int e = m; e < STACK_DEPTH; e++) begin
        if (old_live[e] && old_rank[e] == 3'(m)) begin
          packed_valid[m] = 1'b1;
        end
        packed_node[m] = packed_node[m] | ({NODE_BITS{old_live[e] && old_rank[e] == 3'(m)}} & old_node[e]);
        packed_dist[m] = packed_dist[m] | ({16{old_live[e] && old_rank[e] == 3'(m)}} & old_dist[e]);
        packed_beyond[m] = packed_beyond[m] | (old_live[e] && old_rank[e] == 3'(m) && old_beyond[e]);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      child_rank[c] = '0;
      for (int k = 0; k < c; k++) begin
        child_rank[c] = child_rank[c] + 2'(push_keep[k]);
      end
    end
    kept = '0;
    kept[3'(push_keep[0]) + 3'(push_keep[1]) + 3'(push_keep[2]) + 3'(push_keep[3])] = 1'b1;
  end

  always_comb begin
    for (int j = 0; j < STACK_DEPTH; j++) begin
      new_valid[j] = 1'b0;
      new_node[j] = '0;
      new_dist[j] = '0;
      new_beyond[j] = 1'b0;
      for (int c = 0; c < 4; c++) begin
        if (j < 4 && push_keep[c] && child_rank[c] == 2'(j)) begin
          new_valid[j] = 1'b1;
          new_node[j] = new_node[j] | push_node[c];
          new_dist[j] = new_dist[j] | push_dist[c];
          new_beyond[j] = new_beyond[j] | child_beyond[c];
        end
      end
      for (int n = 0; n <= 4; n++) begin
        if (n <= j && kept[n]) begin
          new_valid[j] = new_valid[j] | packed_valid[j - n];
          new_node[j] = new_node[j] | packed_node[j - n];
          new_dist[j] = new_dist[j] | packed_dist[j - n];
          new_beyond[j] = new_beyond[j] | packed_beyond[j - n];
        end
      end
    end
  end

  // SPILL SELECTION
  // Only the four deepest old entries can fall below the stack, since at most four children land above.
  // The number of spills for each number of kept children needs only the live mask, so the late
  // number of kept children only chooses among them.
  logic [2:0] old_total;

  always_comb begin
    old_total = '0;
    for (int e = 0; e < STACK_DEPTH; e++) begin
      old_total = old_total + 3'(old_live[e]);
    end
    for (int n = 0; n <= 4; n++) begin
      spill_excess[n] = '0;
      if (4'(old_total) + 4'(n) > 4'(STACK_DEPTH)) begin
        spill_excess[n] = 3'(4'(old_total) + 4'(n) - 4'(STACK_DEPTH));
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      spill_valid[k] = 1'b0;
      for (int n = 0; n <= 4; n++) begin
        if (kept[n] && 4'(old_rank[STACK_DEPTH - 4 + k]) + 4'(n) >= 4'(STACK_DEPTH)) begin
          spill_valid[k] = old_live[STACK_DEPTH - 4 + k];
        end
      end
      spill_node[k] = old_node[STACK_DEPTH - 4 + k];
      spill_dist[k] = old_dist[STACK_DEPTH - 4 + k];
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n) begin
        valid[s] <= '0;
      end else if (install_select[s]) begin
        valid[s] <= STACK_DEPTH'(1);
      end else if (clear_select[s]) begin
        valid[s] <= '0;
      end else if (push_select[s]) begin
        valid[s] <= new_valid;
      end else if (refill_select[s]) begin
        valid[s] <= STACK_DEPTH'(1);
      end else if (pop_select[s]) begin
        valid[s] <= live[s] & ~top[s];
      end else begin
        valid[s] <= live[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (push_select[s]) begin
        node[s] <= new_node;
        entry_dist[s] <= new_dist;
      end else if (install_select[s]) begin
        node[s][0] <= install_node;
        entry_dist[s][0] <= '0;
      end else if (refill_select[s]) begin
        node[s][0] <= refill_node;
        entry_dist[s][0] <= refill_dist;
      end
    end
  end

endmodule
