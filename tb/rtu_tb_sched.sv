// Scheduler model: sends beats, traces continuations, merges and checks every ray's answer.
module rtu_tb_sched
  import rtu_pkg::*;
  import rtu_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         sched_in_valid,
  input  logic         sched_in_ready,
  output logic [255:0] sched_in_data,
  input  logic         sched_out_valid,
  output logic         sched_out_ready,
  input  logic [127:0] sched_out_data
);

  int settle_edges = 0;         // reset edges in a row with scan_en low
  int edges_after_reset = 0;

  initial begin
    sched_in_valid = 0;
    sched_in_data = '0;
    sched_out_ready = 0;
  end

  // CONFIGURATION
  // The first beat taken behind a configuration beat proves that the block applied it, so the
  // block must be drained by then.
  function automatic void apply_pending_config();
    if (rays_open() != 0 || l1_outstanding != 0 || tri_outstanding != 0)
      fail({"beat taken behind a configuration beat before the block drained: ",
            $sformatf("%0d rays without a result, %0d node and %0d leaf requests outstanding", rays_open(),
                      l1_outstanding, tri_outstanding)});
    if (pend_base != cfg_base) begin
      root_check_armed = 1;
      root_check_ray = -1;
      root_check_seen = 0;
    end
    cfg_base = pend_base;
    cfg_cull = pend_cull;
    cfg_policy = pend_policy;
    cfg_pending = 0;
    configs_applied++;
  endfunction

  function automatic void dispatch(int id);
    rays[id].dispatched = 1;
    rays[id].dispatch_cycle = cycle;
    rays[id].epoch = epoch;
    rays[id].any_hit = effective_any_hit(rays[id].f.flags, cfg_policy);
    rays[id].cull = cfg_cull;
    rays[id].base = cfg_base;
    rays[id].previous = last_dispatched;
    rays[id].open_before = rays_open();
    last_dispatched = id;
    node_known[int'(rays[id].f.root) % MEM_WORDS] = 1;
    inflight[id] = 1;
    if (rays[id].expect_valid && (rays[id].expect_own || rays[id].any_hit))
      rays[id].expected = brute_force(rays[id].f, cfg_cull, int'(rays[id].expected[127:112]));
    if (root_check_armed && root_check_ray < 0)
      root_check_ray = id;
  endfunction

  function automatic void accept_beat();
    logic [255:0] beat;
    beat = (beat_index == 0) ? current_item.beat0 : current_item.beat1;
    if (trace)
      $display("%0d sched_in %h", cycle, beat);
    progress();
    beats_accepted++;
    if (cfg_pending)
      apply_pending_config();
    if (current_item.is_config) begin
      cfg_pending = 1;
      pend_base = beat[49:8];
      pend_cull = beat[51:50];
      pend_policy = beat[53:52];
    end else if (beat_index == 1 && current_item.ray >= 0)
      dispatch(current_item.ray);
  endfunction

  // WHOLE WALK
  // With no hit the t-max never changes, so the family sends every reachable leaf, and its stack, spill
  // and continuations follow the reference model's walk, which applies the same rules.
  function automatic void check_family_leaves(int family);
    int case_index;
    int sent;
    case_index = rays[family].case_index;
    if (case_index < 0 || rays[family].best_hit || family_ambiguous.exists(family))
      return;
    sent = family_leaf_count.exists(family) ? family_leaf_count[family] : 0;
    complete_checks++;
    if (sent != leaf_set_size(case_index))
      fail($sformatf("%s found no hit but sent %0d of the %0d leaves that its box tests admit", ray_text(family),
                     sent, leaf_set_size(case_index)));
    if (!rays[family].model_expected[96] && rays[family].cull == 0 &&
        (rays[family].continuations > 0) != rays[family].model_expected[98])
      fail($sformatf("%s found no hit and returned %0d continuations, where the reference walk %s", ray_text(family),
                     rays[family].continuations, rays[family].model_expected[98] ? "returns some" : "returns none"));
  endfunction

  // FAMILY CHECK
  // A ray and all its continuations are in: the closest hit over them is the ray's answer.
  function automatic void check_family(int family);
    logic [127:0] expected;
    ray_fields_t f;
    string name;
    f = rays[family].f;
    expected = rays[family].expected;
    name = ray_text(family);
    rays[family].family_done = 1;
    families_done++;
    families_pending--;
    completion_cycle.push_back(cycle);
    completion_family.push_back(family);
    completion_leaves.push_back(longint'(tri_requests));
    completion_starved.push_back(starved_cycles);
    completion_held.push_back(held_cycles);
    check_family_leaves(family);
    if (!rays[family].expect_valid)
      return;
    if (rays[family].best_hit != expected[96]) begin
      fail($sformatf("%s: hit %0d, expected %0d (expected distance %h primitive %h, returned %h %h)", name,
                     rays[family].best_hit, expected[96], expected[63:32], expected[95:64],
                     rays[family].best_dist, rays[family].best_prim));
      return;
    end
    if (!expected[96])
      return;
    if (rays[family].any_ended) begin
      if (!true_hit(rays[family].best_prim, f, rays[family].cull, rays[family].best_dist, 0))
        fail($sformatf("%s: ended by any-hit with primitive %h at %h, which is not a hit of the ray", name,
                       rays[family].best_prim, rays[family].best_dist));
      return;
    end
    if (rays[family].best_dist != expected[63:32]) begin
      fail($sformatf("%s: distance %h (primitive %h), expected %h (primitive %h)", name, rays[family].best_dist,
                     rays[family].best_prim, expected[63:32], expected[95:64]));
      return;
    end
    if (rays[family].best_prim != expected[95:64] &&
        !true_hit(rays[family].best_prim, f, rays[family].cull, rays[family].best_dist, 0))
      fail($sformatf("%s: primitive %h at %h is not a hit at that distance (expected primitive %h)", name,
                     rays[family].best_prim, rays[family].best_dist, expected[95:64]));
  endfunction

  // CONTINUATION
  function automatic void take_continuation(int id, logic [127:0] data);
    ray_fields_t f;
    int child;
    item_t item;
    if (data[127:100] != 0 || data[98:96] != 0 || data[95:88] != 0)
      fail($sformatf("continuation for %s has nonzero reserved bits: %h", ray_text(id), data));
    if (!within_tmax(data[63:32], rays[id].f.tmax))
      fail($sformatf("continuation for %s carries t-max %h above the ray's %h", ray_text(id), data[63:32],
                     rays[id].f.tmax));
    if (int'(data[87:64]) >= MEM_WORDS || !node_known[int'(data[87:64])])
      fail($sformatf("continuation for %s names node %0d, which is no internal node", ray_text(id), data[87:64]));
    rays[id].continuations++;
    continuations_seen++;
    f = rays[id].f;
    f.root = data[87:64];
    f.tmax = data[63:32];
    f.tag = continuation_tag;
    continuation_tag++;
    child = new_record(f, rays[id].family, -1);
    item.beat0 = first_beat(f);
    item.beat1 = second_beat(f);
    item.beats = 2;
    item.ray = child;
    item.gap = 0;
    item.is_config = 0;
    continuation_queue.push_back(item);
  endfunction

  // RESULT
  function automatic void take_result(int id, logic [127:0] data);
    int family;
    bit hit;
    bit walk_ended;
    if (data[127:100] != 0)
      fail($sformatf("result for %s has nonzero reserved bits: %h", ray_text(id), data));
    hit = data[96];
    walk_ended = data[97];
    if (data[98] != (rays[id].continuations > 0))
      fail($sformatf("result for %s has continued flag %0d after %0d continuations", ray_text(id), data[98],
                     rays[id].continuations));
    if (!hit && (!passed_on(data[63:32], rays[id].f.tmax) || data[95:64] != 0))
      fail($sformatf("result for %s has no hit but distance %h (t-max %h) and primitive %h", ray_text(id),
                     data[63:32], rays[id].f.tmax, data[95:64]));
    if (walk_ended && !(hit && rays[id].any_hit))
      fail($sformatf("result for %s has the ended flag with hit %0d and effective any-hit %0d", ray_text(id), hit,
                     rays[id].any_hit));
    if (walk_ended && hit && !true_hit(data[95:64], rays[id].f, rays[id].cull, data[63:32], 1))
      fail($sformatf("result for %s ended on primitive %h at %h, which is not an opaque hit of the ray",
                     ray_text(id), data[95:64], data[63:32]));
    if (hit && f32_to_real(data[63:32]) > flushed_real(rays[id].f.tmax))
      fail($sformatf("result for %s has a hit at %h beyond its t-max %h", ray_text(id), data[63:32],
                     rays[id].f.tmax));
    if (!rays[id].order_unknown &&
        (hit != rays[id].record_hit || walk_ended != rays[id].record_ended ||
         (hit && (data[63:32] != rays[id].record_tmax || data[95:64] != rays[id].record_prim))))
      fail($sformatf("result for %s is hit %0d at %h primitive %h ended %0d, but its responses give %0d at %h %h %0d",
                     ray_text(id), hit, data[63:32], data[95:64], walk_ended, rays[id].record_hit,
                     rays[id].record_tmax, rays[id].record_prim, rays[id].record_ended));
    if (walk_ended)
      ended_seen++;
    if (data[98])
      continued_results++;
    rays[id].done = 1;
    rays[id].result_data = data;
    rays[id].result_cycle = cycle;
    inflight.delete(id);

    // After a change of node base the buffer is cold, so the first ray must fetch its root.
    if (root_check_armed && id == root_check_ray) begin
      if (!root_check_seen)
        fail($sformatf("%s finished without a request for its root node %0d after the node base changed to %h",
                       ray_text(id), rays[id].f.root, rays[id].base));
      else
        root_checks_passed++;
      root_check_armed = 0;
    end

    family = rays[id].family;
    if (hit && (!rays[family].best_hit || f32_to_real(data[63:32]) < f32_to_real(rays[family].best_dist))) begin
      rays[family].best_hit = 1;
      rays[family].best_dist = data[63:32];
      rays[family].best_prim = data[95:64];
    end
    if (!rays[family].best_hit)
      rays[family].best_dist = rays[family].f.tmax;
    rays[family].any_ended |= walk_ended;
    rays[family].open_rays--;
    if (rays[family].open_rays == 0)
      check_family(family);
  endfunction

  function automatic void take_output(logic [127:0] data);
    int id;
    if (trace)
      $display("%0d sched_out %h", cycle, data);
    progress();
    results_seen++;
    if (!tag_map.exists(data[31:0])) begin
      fail($sformatf("output %h has a tag that was never dispatched", data));
      return;
    end
    id = tag_map[data[31:0]];
    if (rays[id].epoch != epoch || dead_tags.exists(data[31:0])) begin
      fail($sformatf("output %h belongs to %s from before the reset", data, ray_text(id)));
      return;
    end
    if (!rays[id].dispatched || rays[id].done || rays[id].epoch != epoch) begin
      fail($sformatf("output %h for %s, which is not in flight", data, ray_text(id)));
      return;
    end
    if (data[99])
      take_continuation(id, data);
    else
      take_result(id, data);
  endfunction

  // LINK
  always @(posedge clk) begin
    if (!rst_n) begin
      settle_edges = scan_en ? 0 : settle_edges + 1;
      edges_after_reset = 0;
      if (settle_edges >= RESET_SETTLE && (sched_in_ready || sched_out_valid))
        fail($sformatf("sched_in_ready %0d or sched_out_valid %0d high in reset", sched_in_ready, sched_out_valid));
    end else begin
      settle_edges = 0;
      edges_after_reset++;
      if (edges_after_reset <= RESET_CYCLES && sched_in_ready)
        fail($sformatf("sched_in_ready high %0d cycles after rst_n rose, before the tiles leave reset",
                       edges_after_reset - 1));
      if ($isunknown(sched_in_ready) || $isunknown(sched_out_valid))
        fail("sched_in_ready or sched_out_valid unknown");
      if (has_item && sched_in_valid && !sched_in_ready)
        held_cycles++;
      if (has_item && sched_in_valid && sched_in_ready) begin
        accept_beat();
        if (beat_index + 1 >= current_item.beats) begin
          has_item = 0;
          beat_index = 0;
        end else
          beat_index++;
      end
      if (sched_out_valid && sched_out_ready) begin
        if ($isunknown(sched_out_data))
          fail("sched_out_data unknown while valid");
        take_output(sched_out_data);
      end
    end

    // Continuations go ahead of waiting rays, but never between the two beats of a ray.
    if (!has_item) begin
      if (continuation_queue.size() > 0) begin
        current_item = continuation_queue.pop_front();
        has_item = 1;
        beat_index = 0;
        gap_left = current_item.gap;
      end else if (send_queue.size() > 0) begin
        current_item = send_queue.pop_front();
        has_item = 1;
        beat_index = 0;
        gap_left = current_item.gap;
      end
    end

    if (has_item && gap_left == 0 && !rnd_pct(RNG_SCHED, gap_pct)) begin
      sched_in_valid <= 1;
      sched_in_data <= (beat_index == 0) ? current_item.beat0 : current_item.beat1;
    end else begin
      if (has_item && gap_left > 0)
        gap_left--;
      sched_in_valid <= 0;
      sched_in_data <= (gap_pct > 0) ? {8{rnd(RNG_SCHED)}} : '0;
    end

    case (out_ready_mode)
      0: sched_out_ready <= 1;
      1: sched_out_ready <= rnd_pct(RNG_SCHED, out_ready_pct);
      default: sched_out_ready <= 0;
    endcase
  end

endmodule
