// Box tester: slab test of the four children of a node, two per cycle, and their sort by entry distance.
module rtu_box_tester (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [rtu_pkg::SLOT_BITS-1:0] in_slot,
  input  logic in_gen,
  input  logic [439:0] in_node,
  input  logic [95:0] in_origin,
  input  logic [47:0] in_inv_dn,
  input  logic [47:0] in_inv_up,
  input  logic [31:0] in_tmin,
  input  logic [31:0] in_tmax,
  output logic out_valid,
  output logic [rtu_pkg::SLOT_BITS-1:0] out_slot,
  output logic out_gen,
  output logic [3:0] out_hit,
  output logic [3:0][1:0] out_type,
  output logic [3:0][29:0] out_index,
  output logic [3:0][15:0] out_dist
);

  localparam int LATENCY = rtu_pkg::TESTER_LATENCY;

  // Stage n of a node is valid_pipe[n - 1]. Each arithmetic unit serves children 0-1 in one
  // cycle and children 2-3 in the next. Nodes arrive at least two cycles apart, so the
  // registers loaded on a stage enable hold for the two cycles that read them.
  logic [LATENCY-1:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[LATENCY-1];

  // NODE FIELDS
  logic [2:0][31:0] base;
  logic [2:0][31:0] origin;
  logic [2:0][7:0] scale_exponent;
  logic [3:0][2:0][1:0][7:0] offset;   // child, axis, plane (0 lower, 1 upper)
  logic [3:0][31:0] child_word;        // type and index

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      base[a] = in_node[32*a +: 32];
      origin[a] = in_origin[32*a +: 32];
      scale_exponent[a] = in_node[96 + 8*a +: 8];
    end
    for (int c = 0; c < 4; c++) begin
      for (int a = 0; a < 3; a++) begin
        offset[c][a][0] = in_node[120 + 48*c + 8*a +: 8];
        offset[c][a][1] = in_node[120 + 48*c + 24 + 8*a +: 8];
      end
      child_word[c] = in_node[312 + 32*c +: 32];
    end
  end

  // NODE HOLD REGISTERS
  logic [3:0][2:0][1:0][7:0] offset_q;
  logic [2:0][7:0] scale_exponent_q;
  logic [2:0][15:0] inverse_down_a;
  logic [2:0][15:0] inverse_up_a;
  logic [2:0][15:0] inverse_down_b;
  logic [2:0][15:0] inverse_up_b;
  logic [2:0][15:0] inverse_down_c;
  logic [2:0][15:0] inverse_up_c;
  logic [3:0][31:0] child_word_a;
  logic [3:0][31:0] child_word_b;
  logic [3:0][31:0] child_word_c;
  logic [3:0][31:0] child_word_d;
  logic [rtu_pkg::SLOT_BITS:0] ray_a;  // generation and slot
  logic [rtu_pkg::SLOT_BITS:0] ray_b;
  logic [rtu_pkg::SLOT_BITS:0] ray_c;
  logic [rtu_pkg::SLOT_BITS:0] ray_d;
  logic [48:0] interval;               // t-min down, t-min up, t-max down keys, open flag
  logic [48:0] interval_a;
  logic [48:0] interval_b;
  logic [48:0] interval_c;
  logic [48:0] interval_d;

  rtu_ray_interval ray_interval (
    .tmin(in_tmin),
    .tmax(in_tmax),
    .tmin_down_key(interval[48:33]),
    .tmin_up_key(interval[32:17]),
    .tmax_down_key(interval[16:1]),
    .interval_open(interval[0])
  );

  always_ff @(posedge clk) begin
    if (in_valid) begin
      offset_q <= offset;
      scale_exponent_q <= scale_exponent;
      inverse_down_a <= in_inv_dn;
      inverse_up_a <= in_inv_up;
      child_word_a <= child_word;
      ray_a <= {in_gen, in_slot};
      interval_a <= interval;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_pipe[1]) begin
      inverse_down_b <= inverse_down_a;
      inverse_up_b <= inverse_up_a;
      child_word_b <= child_word_a;
      ray_b <= ray_a;
      interval_b <= interval_a;
    end
    if (valid_pipe[2]) begin
      inverse_down_c <= inverse_down_b;
      inverse_up_c <= inverse_up_b;
    end
    if (valid_pipe[3]) begin
      child_word_c <= child_word_b;
      ray_c <= ray_b;
      interval_c <= interval_b;
    end
    if (valid_pipe[4]) begin
      interval_d <= interval_c;
    end
    if (valid_pipe[5]) begin
      child_word_d <= child_word_c;
      ray_d <= ray_c;
    end
  end

  // STAGES 1-2: BASE MINUS ORIGIN
  logic [2:0][15:0] difference_down;
  logic [2:0][15:0] difference_up;

  for (genvar a = 0; a < 3; a++) begin : g_difference
    rtu_fp_diff difference (
      .clk(clk),
      .hold_load(valid_pipe[0]),
      .base(base[a]),
      .origin(origin[a]),
      .difference_down(difference_down[a]),
      .difference_up(difference_up[a])
    );
  end

  // STAGES 2-3: OFFSET SCALING
  logic [1:0][2:0][1:0][7:0] pair_offset;
  logic [1:0][2:0][1:0][14:0] scaled;
  logic [1:0][2:0][1:0][14:0] scaled_q;

  assign pair_offset = valid_pipe[0] ? offset_q[1:0] : offset_q[3:2];

  for (genvar c = 0; c < 2; c++) begin : g_scale_child
    for (genvar a = 0; a < 3; a++) begin : g_scale_axis
      for (genvar p = 0; p < 2; p++) begin : g_scale_plane
        rtu_offset_scale scale (
          .offset(pair_offset[c][a][p]),
          .scale_exponent(scale_exponent_q[a]),
          .magnitude(scaled[c][a][p])
        );
      end
    end
  end

  always_ff @(posedge clk) begin
    scaled_q <= scaled;
  end

  // STAGES 3-5: PLANE POSITIONS
  // The lower plane takes the lower difference and the upper plane the upper one.
  logic [1:0][2:0][1:0][15:0] plane;
  logic [1:0][2:0][1:0][15:0] plane_q;

  for (genvar c = 0; c < 2; c++) begin : g_plane_child
    for (genvar a = 0; a < 3; a++) begin : g_plane_axis
      rtu_bf16_add #(.ROUND_UP(1'b0)) lower (
        .clk(clk),
        .offset(scaled_q[c][a][0]),
        .difference(difference_down[a]),
        .sum(plane[c][a][0])
      );

      rtu_bf16_add #(.ROUND_UP(1'b1)) upper (
        .clk(clk),
        .offset(scaled_q[c][a][1]),
        .difference(difference_up[a]),
        .sum(plane[c][a][1])
      );
    end
  end

  always_ff @(posedge clk) begin
    plane_q <= plane;
  end

  // STAGES 5-7: ENTRY AND EXIT DISTANCES
  logic [1:0][2:0][15:0] entry;
  logic [1:0][2:0][15:0] leave;
  logic [1:0][2:0][15:0] entry_q;
  logic [1:0][2:0][15:0] leave_q;

  for (genvar c = 0; c < 2; c++) begin : g_bound_child
    for (genvar a = 0; a < 3; a++) begin : g_bound_axis
      logic negative;
      logic [15:0] entry_plane;
      logic [15:0] leave_plane;
      logic [15:0] entry_product;
      logic [15:0] leave_product;
      logic entry_invalid;
      logic leave_invalid;

      // The inverse rounded down carries the direction sign even when it is zero.
      assign negative = inverse_down_c[a][15];
      assign entry_plane = negative ? plane_q[c][a][1] : plane_q[c][a][0];
      assign leave_plane = negative ? plane_q[c][a][0] : plane_q[c][a][1];

      rtu_bf16_mul #(.ROUND_UP(1'b0)) entry_multiply (
        .clk(clk),
        .plane(entry_plane),
        .inverse(entry_plane[15] ? inverse_up_c[a] : inverse_down_c[a]),
        .product(entry_product),
        .invalid(entry_invalid)
      );

      rtu_bf16_mul #(.ROUND_UP(1'b1)) leave_multiply (
        .clk(clk),
        .plane(leave_plane),
        .inverse(leave_plane[15] ? inverse_down_c[a] : inverse_up_c[a]),
        .product(leave_product),
        .invalid(leave_invalid)
      );

      // Zero times infinity leaves the axis unbounded.
      assign entry[c][a] = (entry_invalid || leave_invalid) ? 16'hff80 : entry_product;
      assign leave[c][a] = (entry_invalid || leave_invalid) ? 16'h7f80 : leave_product;
    end
  end

  always_ff @(posedge clk) begin
    entry_q <= entry;
    leave_q <= leave;
  end

  // STAGES 7-8: SLAB TEST
  logic [1:0] slab_hit;
  logic [1:0][15:0] slab_key;
  logic [1:0] slab_hit_low_q;          // children 0-1
  logic [1:0][15:0] slab_key_low_q;
  logic [1:0] slab_hit_high_q;         // children 2-3
  logic [1:0][15:0] slab_key_high_q;

  for (genvar c = 0; c < 2; c++) begin : g_slab
    rtu_slab slab (
      .entry(entry_q[c]),
      .leave(leave_q[c]),
      .tmin_down_key(interval_d[48:33]),
      .tmin_up_key(interval_d[32:17]),
      .tmax_down_key(interval_d[16:1]),
      .interval_open(interval_d[0]),
      .hit(slab_hit[c]),
      .distance_key(slab_key[c])
    );
  end

  always_ff @(posedge clk) begin
    if (valid_pipe[5]) begin
      slab_hit_low_q <= slab_hit;
      slab_key_low_q <= slab_key;
    end
    slab_hit_high_q <= slab_hit;
    slab_key_high_q <= slab_key;
  end

  // STAGE 9: SORT
  logic [3:0] hit;
  logic [3:0][15:0] distance_key;
  logic [3:0][3:0] position_child;

  always_comb begin
    distance_key = {slab_key_high_q, slab_key_low_q};
    for (int c = 0; c < 4; c++) begin
      hit[c] = (c < 2 ? slab_hit_low_q[c % 2] : slab_hit_high_q[c % 2])
        && (child_word_d[c][31:30] == rtu_pkg::CHILD_INTERNAL || child_word_d[c][31:30] == rtu_pkg::CHILD_LEAF);
    end
  end

  rtu_child_sort sort (
    .hit(hit),
    .distance_key(distance_key),
    .position_child(position_child)
  );

  // OUTPUT REGISTERS
  logic [3:0] sorted_hit;
  logic [3:0][31:0] sorted_word;
  logic [3:0][15:0] sorted_key;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      sorted_hit[p] = 1'b0;
      sorted_word[p] = '0;
      sorted_key[p] = '0;
      for (int c = 0; c < 4; c++) begin
        sorted_hit[p] = sorted_hit[p] | (position_child[p][c] & hit[c]);
        sorted_word[p] = sorted_word[p] | ({32{position_child[p][c]}} & child_word_d[c]);
        sorted_key[p] = sorted_key[p] | ({16{position_child[p][c]}} & distance_key[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    out_slot <= ray_d[rtu_pkg::SLOT_BITS-1:0];
    out_gen <= ray_d[rtu_pkg::SLOT_BITS];
    out_hit <= sorted_hit;
    for (int p = 0; p < 4; p++) begin
      out_type[p] <= sorted_word[p][31:30];
      out_index[p] <= sorted_word[p][29:0];
      out_dist[p] <= sorted_key[p][15] ? {1'b0, sorted_key[p][14:0]} : ~sorted_key[p];
    end
  end

endmodule
