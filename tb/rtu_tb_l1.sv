// L1 model: answers every node request once with the node word, in order or out of order.
module rtu_tb_l1
  import rtu_pkg::*;
  import rtu_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         l1_req_valid,
  output logic         l1_req_ready,
  input  logic [41:0]  l1_req_addr,
  input  logic [31:0]  l1_req_tag,
  output logic         l1_fill_valid,
  output logic [31:0]  l1_fill_tag,
  output logic [511:0] l1_fill_data
);

  localparam longint UNSCHEDULED = 64'h7fff_ffff_ffff_ffff;

  typedef struct {
    logic [31:0] tag;
    int index;
    longint requested;
    longint due;
  } request_t;

  request_t pending [$];
  int reset_edges = 0;
  int settle_edges = 0;         // reset edges in a row with scan_en low

  initial begin
    l1_req_ready = 0;
    l1_fill_valid = 0;
    l1_fill_tag = '0;
    l1_fill_data = '0;
  end

  // REQUEST
  function automatic bit child_of_probe(int index);
    logic [31:0] child;
    if (probe_root < 0)
      return 0;
    for (int c = 0; c < 4; c++) begin
      child = node_mem[probe_root][320 + 32 * c +: 32];
      if (child[31:30] == CHILD_INTERNAL && int'(child[23:0]) == index)
        return 1;
    end
    return 0;
  endfunction

  function automatic void take_request();
    request_t request;
    int index;
    int latency;
    if (trace)
      $display("%0d l1_req %h tag %h", cycle, l1_req_addr, l1_req_tag);
    progress();
    l1_requests++;
    index = int'(l1_req_tag[31:8]);
    if ($isunknown(l1_req_addr) || $isunknown(l1_req_tag))
      fail("l1_req_addr or l1_req_tag unknown while valid");
    if (int'(l1_req_tag[3:0]) >= TILES || int'(l1_req_tag[6:4]) >= SLOTS)
      fail($sformatf("node request tag %h names tile %0d slot %0d", l1_req_tag, l1_req_tag[3:0], l1_req_tag[6:4]));
    if (l1_req_addr != cfg_base + 42'(l1_req_tag[31:8]))
      fail($sformatf("node request address %h for node %0d, expected base %h plus the index", l1_req_addr, index,
                     cfg_base));
    if (index >= MEM_WORDS || !node_known[index])
      fail($sformatf("node request for node %0d (tag %h), which is neither a root nor an internal child", index,
                     l1_req_tag));
    if (no_ray_before_now())
      fail($sformatf("node request %h (tag %h) with no ray in flight before this cycle", l1_req_addr, l1_req_tag));
    // The reset empties the node buffer, so until the first fill after it only roots can be asked for.
    if (fills_since_reset == 0 && !root_in_flight(index))
      fail($sformatf("node request for node %0d (tag %h) before any fill since the reset, and it is no ray's root",
                     index, l1_req_tag));
    if (forbidden_node.exists(index))
      fail($sformatf("node %0d requested (tag %h), although it lies beyond the t-max that the ray's hit returned",
                     index, l1_req_tag));
    if (walk_on)
      check_walk_request(index, l1_req_tag);
    if (node_request_count.exists(index))
      node_request_count[index]++;
    else
      node_request_count[index] = 1;
    if (node_owner.exists(index) && rays[node_owner[index]].child_request_cycle < 0)
      rays[node_owner[index]].child_request_cycle = cycle;
    if (root_check_armed && root_check_ray >= 0 && int'(rays[root_check_ray].f.root) == index)
      root_check_seen = 1;
    if (probe_fill_cycle >= 0 && probe_request_cycle < 0 && child_of_probe(index))
      probe_request_cycle = cycle;
    if (l1_log_on) begin
      l1_log_requests.push_back(cycle);
      l1_log_tiles.push_back(int'(l1_req_tag[3:0]));
    end

    l1_outstanding++;
    if (l1_outstanding > FILL_DEPTH)
      fail($sformatf("%0d node requests outstanding, more than FILL_DEPTH %0d", l1_outstanding, FILL_DEPTH));

    if (l1_node_latency.exists(index))
      latency = l1_node_latency[index];
    else if (l1_mode == 0)
      latency = l1_latency;
    else
      latency = rnd_range(RNG_L1, l1_latency_min, l1_latency_max);
    request.tag = l1_req_tag;
    request.index = index % MEM_WORDS;
    request.requested = cycle;
    request.due = (l1_mode == 2 && !l1_node_latency.exists(index)) ? UNSCHEDULED : cycle + longint'(latency);
    pending.push_back(request);
  endfunction

  // BATCHES
  // Holds requests until the fill queue is full or the oldest has waited, then returns them all in
  // consecutive cycles in a shuffled order.
  function automatic void schedule_batch();
    int waiting [$];
    int order [$];
    int swap;
    int j;
    longint oldest;
    oldest = UNSCHEDULED;
    foreach (pending[i])
      if (pending[i].due == UNSCHEDULED) begin
        waiting.push_back(i);
        if (pending[i].requested < oldest)
          oldest = pending[i].requested;
      end
    if (waiting.size() == 0)
      return;
    if (pending.size() < FILL_DEPTH && cycle - oldest < longint'(l1_batch_wait))
      return;
    for (int k = 0; k < waiting.size(); k++)
      order.push_back(k);
    for (int k = waiting.size() - 1; k > 0; k--) begin
      j = rnd_range(RNG_L1, 0, k);
      swap = order[k];
      order[k] = order[j];
      order[j] = swap;
    end
    foreach (waiting[k])
      pending[waiting[k]].due = cycle + 1 + longint'(order[k]);
  endfunction

  // FILL
  function automatic int pick_fill();
    int ready [$];
    int best;
    best = -1;
    foreach (pending[i])
      if (pending[i].due <= cycle) begin
        ready.push_back(i);
        if (best < 0 || pending[i].due < pending[best].due)
          best = i;
      end
    if (ready.size() == 0)
      return -1;
    if (l1_mode == 1)
      return ready[rnd_range(RNG_L1, 0, ready.size() - 1)];
    return best;
  endfunction

  always @(posedge clk) begin
    int chosen;
    l1_fill_valid <= 0;
    l1_fill_data <= {16{rnd(RNG_L1)}};
    if (!rst_n) begin
      reset_edges++;
      settle_edges = scan_en ? 0 : settle_edges + 1;
      if (settle_edges >= RESET_SETTLE && l1_req_valid)
        fail("l1_req_valid high in reset");
      l1_outstanding = 0;
      fills_since_reset = 0;

      // Stale fills offered in reset must be dropped by the block.
      if (l1_inject_in_reset && pending.size() > 0) begin
        l1_fill_valid <= 1;
        l1_fill_tag <= pending[0].tag;
        l1_fill_data <= node_mem[pending[0].index];
        void'(pending.pop_front());
      end else if (!l1_inject_in_reset)
        pending.delete();
      l1_req_ready <= 1;
    end else begin
      if (reset_edges > 0)
        pending.delete();
      reset_edges = 0;
      settle_edges = 0;
      if ($isunknown(l1_req_valid))
        fail("l1_req_valid unknown");
      if (l1_req_valid && l1_req_ready)
        take_request();
      if (l1_mode == 2)
        schedule_batch();
      chosen = pick_fill();
      if (chosen >= 0) begin
        if (trace)
          $display("%0d l1_fill tag %h", cycle, pending[chosen].tag);
        l1_fill_valid <= 1;
        l1_fill_tag <= pending[chosen].tag;
        l1_fill_data <= node_mem[pending[chosen].index];
        if (l1_tag_noise)
          l1_fill_data[479:448] <= rnd(RNG_L1);
        if (pending[chosen].index == probe_root && probe_fill_cycle < 0)
          probe_fill_cycle = cycle;
        if (l1_log_on)
          l1_log_fills.push_back(cycle);
        pending.delete(chosen);
        l1_outstanding--;
        l1_fills++;
        fills_since_reset++;
        progress();
      end
      l1_req_ready <= rnd_pct(RNG_L1, l1_ready_pct);
    end
  end

endmodule
