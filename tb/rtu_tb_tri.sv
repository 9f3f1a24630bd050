// Triangle unit model: answers each leaf request once with the closest hit in the leaf.
module rtu_tb_tri
  import rtu_pkg::*;
  import rtu_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         tri_req_valid,
  input  logic [319:0] tri_req_data,
  output logic         tri_req_credit,
  output logic         tri_hit_valid,
  output logic [79:0]  tri_hit_data
);

  typedef struct {
    logic [79:0] answer;
    longint due;
    int ray;                    // matched record, -1 when the match is not unique
  } answer_t;

  answer_t pending [$];
  longint credit_due [$];
  int reset_edges = 0;
  int settle_edges = 0;         // reset edges in a row with scan_en low

  initial begin
    tri_req_credit = 0;
    tri_hit_valid = 0;
    tri_hit_data = '0;
  end

  // RAY MATCH
  // The ray id is the block's own, so the request is matched to a ray in flight by its fields. The leaf
  // must lie in the reachable set of some matching ray, and is booked to the family when only one
  // family matches. A unique match also tells which tile and slot hold the ray.
  function automatic int match_ray(logic [319:0] data);
    int candidates [$];
    int families [$];
    int family;
    bit allowed;
    logic [7:0] flags;
    logic [29:0] leaf;
    string reason;
    reason = "";
    leaf = data[285:256];
    foreach (inflight[i]) begin
      if (rays[i].f.org == data[95:0] && rays[i].f.dir == data[191:96] &&
          passed_on(data[223:192], rays[i].f.tmin)) begin
        flags = rays[i].f.flags;
        flags[0] = rays[i].any_hit;
        if (data[303:296] != flags)
          reason = $sformatf("flags %h, expected %h for %s", data[303:296], flags, ray_text(i));
        else if (data[305:304] != rays[i].cull)
          reason = $sformatf("cull modes %0d, expected %0d for %s", data[305:304], rays[i].cull, ray_text(i));
        else if (!within_tmax(data[255:224], rays[i].f.tmax))
          reason = $sformatf("t-max %h above the t-max %h of %s", data[255:224], rays[i].f.tmax, ray_text(i));
        else
          candidates.push_back(i);
      end
    end
    if (candidates.size() == 0) begin
      if (reason == "")
        reason = "origin, direction and t-min match no ray in flight";
      fail($sformatf("leaf request %h: %s", data, reason));
      return -1;
    end

    allowed = 0;
    foreach (candidates[k]) begin
      family = rays[candidates[k]].family;
      if (rays[family].case_index < 0 || leaf_reachable(rays[family].case_index, leaf))
        allowed = 1;
      if (!(family inside {families}))
        families.push_back(family);
    end
    leaf_checks++;
    if (!allowed)
      fail($sformatf("leaf request for leaf %h, which the box test does not admit for %s (%0d rays match)", leaf,
                     ray_text(candidates[0]), candidates.size()));
    if (families.size() == 1)
      note_family_leaf(families[0], leaf);
    else
      foreach (families[k])
        family_ambiguous[families[k]] = 1;

    if (candidates.size() > 1) begin
      foreach (candidates[k])
        rays[candidates[k]].order_unknown = 1;
      return -1;
    end
    if (rays[candidates[0]].tile >= 0 &&
        (rays[candidates[0]].tile != int'(data[291:288]) || rays[candidates[0]].slot != int'(data[294:292])))
      fail($sformatf("leaf requests of %s name tile %0d slot %0d and tile %0d slot %0d", ray_text(candidates[0]),
                     rays[candidates[0]].tile, rays[candidates[0]].slot, data[291:288], data[294:292]));
    rays[candidates[0]].tile = int'(data[291:288]);
    rays[candidates[0]].slot = int'(data[294:292]);
    tri_unique_matches++;
    return candidates[0];
  endfunction

  function automatic void take_request();
    answer_t entry;
    leaf_answer_t answer;
    logic [319:0] data;
    int latency;
    data = tri_req_data;
    if (trace)
      $display("%0d tri_req %h", cycle, data);
    progress();
    tri_requests++;
    tri_credits--;
    if (tri_credits < 0) begin
      fail("tri_req_valid raised without a credit");
      tri_credits = 0;
    end
    tri_outstanding++;
    if ($isunknown(data))
      fail("tri_req_data unknown while valid");
    if (data[319:306] != 0 || data[287:286] != 0)
      fail($sformatf("leaf request %h has nonzero reserved bits", data));
    if (!leaf_known.exists(data[285:256]))
      fail($sformatf("leaf request for leaf address %h, which no node names", data[285:256]));
    if (int'(data[291:288]) >= TILES || int'(data[294:292]) >= SLOTS)
      fail($sformatf("leaf request ray id %h names tile %0d slot %0d", data[295:288], data[291:288],
                     data[294:292]));
    if (no_ray_before_now())
      fail($sformatf("leaf request %h with no ray in flight before this cycle", data));

    entry.ray = match_ray(data);
    if (leaf_request_count.exists(data[285:256]))
      leaf_request_count[data[285:256]]++;
    else
      leaf_request_count[data[285:256]] = 1;
    leaf_request_tmax[data[285:256]] = data[255:224];

    // A leaf that left the tile after the opaque hit that ended its ray's walk carries that hit's distance as its
    // t-max, which no earlier leaf can, since an accepted hit lowers the t-max.
    if (entry.ray >= 0 && rays[entry.ray].record_ended && data[255:224] == rays[entry.ray].record_tmax &&
        !passed_on(rays[entry.ray].record_tmax, rays[entry.ray].f.tmax))
      fail($sformatf("leaf request %h of %s carries the t-max %h of the any-hit that ended its walk", data,
                     ray_text(entry.ray), data[255:224]));
    answer = leaf_test(data[285:256], data[95:0], data[191:96], data[223:192], data[255:224], data[303:296],
                       data[305:304]);
    entry.answer = '0;
    entry.answer[7:0] = data[295:288];
    entry.answer[8] = answer.hit;
    entry.answer[9] = answer.hit & answer.opaque;
    entry.answer[41:10] = answer.hit ? answer.distance : 32'h0;
    entry.answer[73:42] = answer.hit ? answer.prim : 32'h0;
    if (entry.ray >= 0 && rays[entry.ray].tri_latency >= 0)
      latency = rays[entry.ray].tri_latency;
    else if (tri_mode == 0)
      latency = tri_latency;
    else
      latency = rnd_range(RNG_TRI, tri_latency_min, tri_latency_max);
    entry.due = cycle + longint'(latency);
    pending.push_back(entry);
  endfunction

  function automatic int pick_answer();
    int best;
    best = -1;
    foreach (pending[i])
      if (pending[i].due <= cycle && (best < 0 || pending[i].due < pending[best].due))
        best = i;
    return best;
  endfunction

  function automatic int pick_credit();
    foreach (credit_due[i])
      if (credit_due[i] <= cycle)
        return i;
    return -1;
  endfunction

  always @(posedge clk) begin
    int chosen;
    tri_hit_valid <= 0;
    tri_hit_data <= 80'({3{rnd(RNG_TRI)}});
    tri_req_credit <= 0;
    if (!rst_n) begin
      reset_edges++;
      settle_edges = scan_en ? 0 : settle_edges + 1;
      if (settle_edges >= RESET_SETTLE && tri_req_valid)
        fail("tri_req_valid high in reset");
      tri_credits = TRI_CREDITS;
      tri_outstanding = 0;
      credit_due.delete();

      // Stale answers offered in reset must be dropped by the block.
      if (tri_inject_in_reset && pending.size() > 0) begin
        tri_hit_valid <= 1;
        tri_hit_data <= pending[0].answer;
        void'(pending.pop_front());
      end else if (!tri_inject_in_reset)
        pending.delete();
    end else begin
      if (reset_edges > 0)
        pending.delete();
      reset_edges = 0;
      settle_edges = 0;
      if ($isunknown(tri_req_valid))
        fail("tri_req_valid unknown");
      if (tri_req_valid)
        take_request();
      if (tri_credits == 0)
        starved_cycles++;

      chosen = pick_answer();
      if (chosen >= 0) begin
        if (trace)
          $display("%0d tri_hit %h", cycle, pending[chosen].answer);
        tri_hit_valid <= 1;
        tri_hit_data <= pending[chosen].answer;
        if (pending[chosen].ray >= 0 && pending[chosen].answer[8] && rays[pending[chosen].ray].first_hit_cycle < 0)
          rays[pending[chosen].ray].first_hit_cycle = cycle;
        if (pending[chosen].ray >= 0) begin
          apply_response(pending[chosen].ray, pending[chosen].answer);
          rays[pending[chosen].ray].last_answer_cycle = cycle;
        end
        pending.delete(chosen);
        tri_outstanding--;
        progress();
        credit_due.push_back(cycle + longint'(rnd_range(RNG_TRI, credit_delay, credit_delay_max > credit_delay ?
                                                        credit_delay_max : credit_delay)));
      end

      // Credits beyond TRI_CREDITS must be ignored. A spare pulse is only sent with no ray in flight,
      // since a request already on its way out has spent a credit that the bench cannot see yet.
      chosen = credit_hold ? -1 : pick_credit();
      if (chosen >= 0) begin
        tri_req_credit <= 1;
        credit_due.delete(chosen);
        tri_credits++;
      end else if (!credit_hold && tri_credits == TRI_CREDITS && credit_due.size() == 0 && rays_open() == 0 &&
                   rnd_pct(RNG_TRI, extra_credit_pct))
        tri_req_credit <= 1;
    end
  end

endmodule
