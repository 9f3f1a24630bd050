// Self-checking top-level testbench of rtu_top, one run per +test.
module rtu_tb;

  import rtu_pkg::*;
  import rtu_tb_pkg::*;

  // CLOCK AND RESET
  logic clk = 0;
  logic rst_n = 0;
  real period_ns = 1.0;

  // PORTS
  logic         sched_in_valid;
  logic         sched_in_ready;
  logic [255:0] sched_in_data;
  logic         sched_out_valid;
  logic         sched_out_ready;
  logic [127:0] sched_out_data;
  logic         l1_req_valid;
  logic         l1_req_ready;
  logic [41:0]  l1_req_addr;
  logic [31:0]  l1_req_tag;
  logic         l1_fill_valid;
  logic [31:0]  l1_fill_tag;
  logic [511:0] l1_fill_data;
  logic         tri_req_valid;
  logic [319:0] tri_req_data;
  logic         tri_req_credit;
  logic         tri_hit_valid;
  logic [79:0]  tri_hit_data;
  logic [15:0]  scan_out;
  logic         scan_en = 0;

  rtu_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .sched_in_valid  (sched_in_valid),
    .sched_in_ready  (sched_in_ready),
    .sched_in_data   (sched_in_data),
    .sched_out_valid (sched_out_valid),
    .sched_out_ready (sched_out_ready),
    .sched_out_data  (sched_out_data),
    .l1_req_valid    (l1_req_valid),
    .l1_req_ready    (l1_req_ready),
    .l1_req_addr     (l1_req_addr),
    .l1_req_tag      (l1_req_tag),
    .l1_fill_valid   (l1_fill_valid),
    .l1_fill_tag     (l1_fill_tag),
    .l1_fill_data    (l1_fill_data),
    .tri_req_valid   (tri_req_valid),
    .tri_req_data    (tri_req_data),
    .tri_req_credit  (tri_req_credit),
    .tri_hit_valid   (tri_hit_valid),
    .tri_hit_data    (tri_hit_data),
    .scan_en         (scan_en),
    .scan_in         (16'h0),
    .scan_out        (scan_out)
  );

  rtu_tb_sched u_sched (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .sched_in_valid  (sched_in_valid),
    .sched_in_ready  (sched_in_ready),
    .sched_in_data   (sched_in_data),
    .sched_out_valid (sched_out_valid),
    .sched_out_ready (sched_out_ready),
    .sched_out_data  (sched_out_data)
  );

  rtu_tb_l1 u_l1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .l1_req_valid  (l1_req_valid),
    .l1_req_ready  (l1_req_ready),
    .l1_req_addr   (l1_req_addr),
    .l1_req_tag    (l1_req_tag),
    .l1_fill_valid (l1_fill_valid),
    .l1_fill_tag   (l1_fill_tag),
    .l1_fill_data  (l1_fill_data)
  );

  rtu_tb_tri u_tri (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .tri_req_valid  (tri_req_valid),
    .tri_req_data   (tri_req_data),
    .tri_req_credit (tri_req_credit),
    .tri_hit_valid  (tri_hit_valid),
    .tri_hit_data   (tri_hit_data)
  );

  // NODE BASES
  // Two copies of the node words, at these bases, are served by the L1 model.
  localparam logic [41:0] BASE_A = 42'h000_0040_0000;
  localparam logic [41:0] BASE_B = 42'h2a5_5a00_0000;

  // RUN LIMITS
  // A failing design must fail fast, since gate-level and mutant runs repeat every run.
  localparam longint STALL_LIMIT = 4000;
  localparam int ERROR_LIMIT = 30;
  localparam longint CYCLE_LIMIT = 100000;
  string test = "workload";
  int seed = 1;

  // The cycle count moves on the falling edge, so every model sees one value at a rising edge.
  always @(negedge clk) begin
    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: run longer than %0d cycles", CYCLE_LIMIT));
      finish_run();
    end
    if (work_pending() && cycle - last_progress > STALL_LIMIT) begin
      fail({$sformatf("watchdog: no transfer on any port for %0d cycles with %0d rays unfinished, ", STALL_LIMIT,
                      families_pending),
            $sformatf("%0d rays in flight, %0d node and %0d leaf requests outstanding", rays_open(),
                      l1_outstanding, tri_outstanding)});
      foreach (inflight[i])
        $display("  in flight: %s", ray_text(i));
      finish_run();
    end
    if (errors >= ERROR_LIMIT)
      finish_run();
  end

  // The scan outputs are 0 whenever scan_en is low, in reset as well. They are sampled on the falling edge, by which
  // a scan_en change at the rising edge has passed the netlist's output gates too.
  always @(negedge clk)
    if (!scan_en && scan_out !== 16'h0)
      fail($sformatf("scan_out is %h", scan_out));

  function automatic bit work_pending();
    return families_pending > 0 || send_queue.size() > 0 || has_item || continuation_queue.size() > 0;
  endfunction

  // HELPERS
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic reset_block(int length);
    @(posedge clk);
    rst_n <= 0;
    @(posedge clk);
    bench_reset();
    repeat (length - 1) @(posedge clk);
    rst_n <= 1;
  endtask

  task automatic wait_drained();
    while (work_pending() || l1_outstanding > 0 || tri_outstanding > 0)
      @(posedge clk);
  endtask

  task automatic load_case(string name);
    string folder;
    folder = {case_root, name, "/"};
    clear_case();
    if (!file_exists({folder, "meta.hex"}) || !file_exists({folder, "nodes.hex"}) ||
        !file_exists({folder, "tris.hex"}) || !file_exists({folder, "rays.hex"}) ||
        !file_exists({folder, "expect.hex"}) || !file_exists({folder, "leaves.hex"})) begin
      fail($sformatf("case %s is incomplete: meta, nodes, tris, rays, expect and leaves files are needed in %s",
                     name, folder));
      finish_run();
    end
    $readmemh({folder, "meta.hex"}, meta_mem);
    $readmemh({folder, "nodes.hex"}, node_mem);
    $readmemh({folder, "tris.hex"}, tri_mem);
    $readmemh({folder, "rays.hex"}, ray_mem);
    $readmemh({folder, "expect.hex"}, expect_mem);
    $readmemh({folder, "leaves.hex"}, leaf_mem);
    ray_count = int'(meta_mem[0]);
    node_count = int'(meta_mem[1]);
    tri_count = int'(meta_mem[2]);
    bvh_depth = int'(meta_mem[3]);
    if (int'(leaf_mem[0]) != ray_count + 1 || int'(leaf_mem[ray_count]) >= MEM_WORDS) begin
      fail($sformatf("case %s: leaves.hex starts at word %0d and ends at %0d, not right for %0d rays", name,
                     leaf_mem[0], leaf_mem[ray_count], ray_count));
      finish_run();
    end
    index_case();
    if (file_exists({folder, "walks.hex"})) begin
      $readmemh({folder, "walks.hex"}, walk_mem);
      if (int'(walk_mem[0]) != ray_count + 1 || int'(walk_mem[ray_count]) >= MEM_WORDS) begin
        fail($sformatf("case %s: walks.hex starts at word %0d and ends at %0d, not right for %0d rays", name,
                       walk_mem[0], walk_mem[ray_count], ray_count));
        finish_run();
      end
      index_walks();
      walk_on = 1;
    end
    cross_check_expect(name);
    $display("case %s: %0d rays, %0d node words, %0d triangles, depth %0d", name, ray_count, node_count, tri_count,
             bvh_depth);
    if (ray_count == 0 || ray_count > MEM_WORDS || tri_count > MEM_WORDS) begin
      fail($sformatf("case %s has %0d rays and %0d triangles", name, ray_count, tri_count));
      finish_run();
    end
  endtask

  function automatic logic [31:0] case_tag(int r);
    return ray_mem[r][256 + 79 : 256 + 48];
  endfunction

  // Queues case rays first to first + count - 1, tagged by their own tags plus an offset.
  task automatic queue_case_rays(int first, int count, logic [31:0] tag_offset, int gap);
    int id;
    for (int r = first; r < first + count && r < ray_count; r++) begin
      id = case_ray(r, case_tag(r) + tag_offset, 0);
      queue_ray(id, gap);
    end
  endtask

  // Queues every case ray, with a change of node base every so many rays to empty the node buffer.
  task automatic queue_case_rays_cold(int every);
    for (int r = 0; r < ray_count; r++) begin
      if (r > 0 && r % every == 0)
        queue_config(((r / every) % 2 == 1) ? BASE_B : BASE_A, 2'd0, 2'd0, 0);
      queue_ray(case_ray(r, case_tag(r), 0), 0);
    end
  endtask

  // TILE CHOICE
  // With at most three rays without a result, every tile has a free slot, so the round robin must take the
  // tile after the previous ray's. The previous ray must have found a free slot at once as well, since the
  // two ray registers of the dispatch unit may place rays that waited for a slot out of order. A ray
  // dispatched into an empty block takes slot 0.
  function automatic void check_tile_choice();
    int previous;
    int checked;
    checked = 0;
    for (int id = 0; id < ray_records; id++) begin
      previous = rays[id].previous;
      if (!rays[id].dispatched || rays[id].tile < 0)
        continue;
      if (rays[id].open_before == 0 && rays[id].slot != 0)
        fail($sformatf("%s entered an empty block but took slot %0d of tile %0d", ray_text(id), rays[id].slot,
                       rays[id].tile));
      if (previous < 0 || rays[previous].tile < 0 || rays[previous].epoch != rays[id].epoch ||
          rays[previous].open_before > 2 || rays[id].open_before > 3)
        continue;
      checked++;
      if (rays[id].tile != (rays[previous].tile + 1) % TILES)
        fail($sformatf("%s took tile %0d after %s took tile %0d, with every tile free", ray_text(id), rays[id].tile,
                       ray_text(previous), rays[previous].tile));
    end
    $display("  %0d tile choices checked, %0d leaf requests checked against the reachable leaves, %0d walks complete",
             checked, leaf_checks, complete_checks);
  endfunction

  // END OF RUN
  // Every port must stay quiet once the rays are in, and every check must have had its material.
  task automatic finish_run();
    longint quiet_from;
    if (errors == 0) begin
      quiet_from = last_progress;
      repeat (200) @(posedge clk);
      if (last_progress != quiet_from)
        fail("a port moved after every ray had finished");
      if (families_pending != 0)
        fail($sformatf("%0d rays never finished", families_pending));
      if (l1_outstanding != 0 || tri_outstanding != 0)
        fail($sformatf("%0d node and %0d leaf requests still outstanding at the end", l1_outstanding,
                       tri_outstanding));
    end
    $display("run %s: %0d cycles, %0d rays, %0d results and continuations, %0d continuations, %0d ended by any-hit,",
             test, cycle, families_done, results_seen, continuations_seen, ended_seen);
    $display("  %0d node requests, %0d fills, %0d leaf requests (%0d matched to one ray), %0d configurations applied",
             l1_requests, l1_fills, tri_requests, tri_unique_matches, configs_applied);
    check_tile_choice();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in run %s", errors, test);
    $finish;
  endtask

  // LONE WALK ON EVERY TILE
  // One ray at a time behind a change of node base, so that each takes the next tile and walks an idle
  // block with an empty node buffer. The ray finds no hit, so no refine can change its walk. Nothing
  // else contends for a bank, the spine or a queue, so the cycles from each fill to the ray's next node
  // request cannot depend on the cycle in which the fill arrives. Each tile walks the ray twice, at a
  // fixed L1 latency and then at a random latency for each fill, and both walks must show the same gaps.
  // The ray is the case's first without a hit whose walk tests at least 20 nodes, so that the node path
  // is used many times over.
  localparam int WALK_LIMIT = 256;

  task automatic check_lone_walks();
    int lone;
    int id;
    int gaps [TILES][WALK_LIMIT];
    int gap_count [TILES];
    int tiles [TILES];
    int gap;
    int walks;
    int differing;
    lone = -1;
    for (int r = ray_count - 1; r >= 0; r--)
      if (!expect_mem[r][96] && expect_mem[r][127:112] >= 16'd20)
        lone = r;
    if (lone < 0) begin
      fail("lone walks: the case has no ray without a hit that tests 20 nodes or more");
      return;
    end
    walks = 0;
    differing = 0;
    gap_count = '{default: 0};
    l1_log_on = 1;
    l1_latency = 6;
    l1_latency_min = 4;
    l1_latency_max = 12;
    for (int round = 0; round < 2; round++) begin
      l1_mode = round;
      for (int t = 0; t < TILES; t++) begin
        queue_config(walks[0] ? BASE_B : BASE_A, 2'd0, 2'd0, 0);
        l1_log_requests.delete();
        l1_log_fills.delete();
        l1_log_tiles.delete();
        id = case_ray(lone, 32'h0900_0000 + 32'(walks), 0);
        queue_ray(id, 0);
        wait_drained();
        walks++;
        if (l1_log_requests.size() != l1_log_fills.size() || l1_log_requests.size() < 2 ||
            l1_log_requests.size() > WALK_LIMIT) begin
          fail($sformatf("lone walk of %s: %0d node requests and %0d fills", ray_text(id), l1_log_requests.size(),
                         l1_log_fills.size()));
          continue;
        end
        if (round == 0) begin
          tiles[t] = l1_log_tiles[0];
          gap_count[t] = l1_log_requests.size() - 1;
          for (int i = 0; i < gap_count[t]; i++)
            gaps[t][i] = int'(l1_log_requests[i + 1] - l1_log_fills[i]);
          continue;
        end
        if (l1_log_tiles[0] != tiles[t] || l1_log_requests.size() != gap_count[t] + 1) begin
          fail($sformatf("lone walk of %s: tile %0d and %0d node requests, where the first walk had tile %0d and %0d",
                         ray_text(id), l1_log_tiles[0], l1_log_requests.size(), tiles[t], gap_count[t] + 1));
          differing++;
          continue;
        end
        for (int i = 0; i < gap_count[t]; i++) begin
          gap = int'(l1_log_requests[i + 1] - l1_log_fills[i]);
          if (gap != gaps[t][i]) begin
            fail($sformatf("lone walk of %s on tile %0d: fill %0d led to the next request after %0d cycles, %0d before",
                           ray_text(id), tiles[t], i, gap, gaps[t][i]));
            differing++;
            break;
          end
        end
      end
    end
    l1_log_on = 0;
    l1_mode = 0;
    l1_latency = 20;
    $display("lone walks: case ray %0d walked twice on each of %0d tiles, %0d node requests each, %0d tiles differ",
             lone, TILES, gap_count[0] + 1, differing);
  endtask

  // WORKLOAD
  // Node tests inside the tiles are not visible at the ports, so the steady rate counts, for the rays
  // that finish between the 25th and the 75th percentile of completions, the reference model's node
  // tests of each ray (expected result bits 127:112), over the cycles of that window.
  task automatic run_workload();
    longint node_tests;
    longint idle_from;
    int low;
    int high;
    real load_start_ns;
    real load_end_ns;
    real idle_start_ns;
    real idle_end_ns;
    load_case("workload");
    l1_mode = 0;
    l1_latency = 20;
    tri_mode = 0;
    tri_latency = 8;
    credit_delay = 0;
    out_ready_mode = 0;
    probe_root = int'(ray_mem[0][255:232]);
    reset_block(8);

    // Cold start with one ray, to time a fill to the first request for a child
    queue_case_rays(0, 1, 0, 0);
    while (probe_request_cycle < 0 && families_pending > 0)
      @(posedge clk);
    if (probe_fill_cycle < 0 || probe_request_cycle < 0)
      fail($sformatf("no request for a child of root node %0d followed its fill", probe_root));
    else
      $display("FIGURE fill_to_request_cycles %0d", probe_request_cycle - 1 - probe_fill_cycle);

    queue_case_rays(1, ray_count - 1, 0, 0);
    wait_drained();

    // Steady window
    low = families_done / 4;
    high = (3 * families_done) / 4;
    if (high <= low || completion_cycle[high] <= completion_cycle[low]) begin
      fail($sformatf("workload too small for a steady window: %0d rays", families_done));
      return;
    end
    node_tests = 0;
    for (int i = low + 1; i <= high; i++)
      node_tests += longint'(rays[completion_family[i]].expected[127:112]);
    load_start_ns = (real'(completion_cycle[low]) + 0.5) * period_ns;
    load_end_ns = (real'(completion_cycle[high]) + 0.5) * period_ns;
    $display("steady window: rays %0d to %0d of %0d, cycles %0d to %0d, %0d node tests", low + 1, high,
             families_done, completion_cycle[low], completion_cycle[high], node_tests);
    $display("steady window: %0d leaf requests, %0d cycles without a triangle credit, %0d with a ray held at the input",
             completion_leaves[high] - completion_leaves[low], completion_starved[high] - completion_starved[low],
             completion_held[high] - completion_held[low]);
    $display("FIGURE node_tests_per_kcycle %0d",
             (node_tests * 1000) / (completion_cycle[high] - completion_cycle[low]));
    $display("FIGURE load_start_ns %0.1f", load_start_ns);
    $display("FIGURE load_end_ns %0.1f", load_end_ns);

    // Idle window with every ray drained
    cycles(100);
    idle_from = last_progress;
    idle_start_ns = (real'(cycle) + 0.5) * period_ns;
    cycles(2000);
    idle_end_ns = (real'(cycle) + 0.5) * period_ns;
    if (last_progress != idle_from)
      fail("a port moved in the idle window");
    $display("FIGURE idle_start_ns %0.1f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.1f", idle_end_ns);

    check_lone_walks();
  endtask

  // RANDOM TRAFFIC
  task automatic run_random();
    int half;
    int id;
    load_case("random");
    gap_pct = 25;
    out_ready_mode = 1;
    out_ready_pct = 70;
    l1_mode = 1;
    l1_latency_min = 2;
    l1_latency_max = 60;
    l1_ready_pct = 70;
    tri_mode = 1;
    tri_latency_min = 1;
    tri_latency_max = 40;
    credit_delay = 0;
    credit_delay_max = 12;
    extra_credit_pct = 30;
    l1_tag_noise = 1;
    reset_block(8);

    half = ray_count / 2;
    for (int r = 0; r < ray_count; r++) begin
      id = case_ray(r, case_tag(r), 0);
      queue_ray(id, rnd_range(RNG_TEST, 0, 3));
      add_noise_to_last();
      // Second half with slow leaves, so that the credits run out
      if (r == half - 1) begin
        wait_drained();
        cycles(60);
        queue_config(BASE_B, 2'd0, 2'd0, 0);
        tri_latency_min = 10;
        tri_latency_max = 120;
        credit_delay_max = 20;
      end
    end
    wait_drained();
  endtask

  // STRESS
  // The throughput workload's large tree under backpressure on every link, with the node buffer
  // emptied every 96 rays and the triangle credits withheld now and then.
  task automatic run_stress();
    load_case("workload");
    gap_pct = 15;
    out_ready_mode = 1;
    out_ready_pct = 60;
    l1_mode = 1;
    l1_latency_min = 1;
    l1_latency_max = 80;
    l1_ready_pct = 50;
    l1_tag_noise = 1;
    tri_mode = 1;
    tri_latency_min = 1;
    tri_latency_max = 60;
    credit_delay = 0;
    credit_delay_max = 16;
    reset_block(8);
    queue_case_rays_cold(96);
    while (work_pending()) begin
      cycles(700);
      credit_hold = 1;
      cycles(150);
      credit_hold = 0;
    end
    wait_drained();
  endtask

  // CONFIGURATION

  // Unlisted bits of a beat are ignored, so some runs fill them with noise.
  function automatic void add_noise_to_last();
    int last;
    last = send_queue.size() - 1;
    send_queue[last].beat0[7:2] = 6'(rnd(RNG_TEST));
    if (send_queue[last].is_config)
      send_queue[last].beat0[255:54] = 202'({7{rnd(RNG_TEST)}});
    if (send_queue[last].beats == 2) begin
      send_queue[last].beat1[7:2] = 6'(rnd(RNG_TEST));
      send_queue[last].beat1[255:80] = 176'({6{rnd(RNG_TEST)}});
    end
  endfunction

  function automatic int config_ray(int k);
    int id;
    id = case_ray(k % ray_count, 32'h0100_0000 + k, 1);
    rays[id].f.flags[0] = k[0];
    rays[id].f.flags[7:3] = 5'(rnd(RNG_TEST));
    return id;
  endfunction

  task automatic run_config();
    int k;
    int id;
    ray_fields_t f;
    load_case("random");
    l1_mode = 0;
    l1_latency = 12;
    tri_mode = 0;
    tri_latency = 6;
    credit_delay = 1;
    reset_block(8);

    // A configuration beat behind a ray at every delay, then rays under the new values
    k = 0;
    queue_config(BASE_A, 2'd0, 2'd0, 0);
    for (int delay = 0; delay <= 20; delay++) begin
      queue_ray(config_ray(k), 0);
      add_noise_to_last();
      k++;
      queue_config(delay[0] ? BASE_B : BASE_A, 2'(delay % 4), 2'((delay / 4) % 4), delay);
      add_noise_to_last();
      for (int j = 0; j < 2; j++) begin
        queue_ray(config_ray(k), 0);
        add_noise_to_last();
        k++;
      end
    end
    wait_drained();
    if (configs_applied < 21)
      fail($sformatf("only %0d configuration beats took effect", configs_applied));
    if (root_checks_passed < 10)
      fail($sformatf("only %0d base changes were followed by a request for the root", root_checks_passed));

    // Malformed sequences: none of the dropped beats may give a result
    cycles(20);
    f = ray_fields(ray_mem[1][255:0], ray_mem[1][511:256]);
    f.tag = 32'h7000_0001;
    queue_beat(second_beat(f), 2);
    queue_beat({{254{1'b1}}, 2'd3}, 2);
    f.tag = 32'h7000_0002;
    queue_beat(first_beat(f), 2);
    queue_ray(config_ray(k), 0);
    k++;
    queue_beat(first_beat(f), 3);
    queue_config(BASE_B, 2'd0, 2'd0, 0);
    queue_ray(config_ray(k), 0);
    k++;
    f.tag = 32'h7000_0003;
    queue_beat(first_beat(f), 3);
    queue_beat({202'h0, 54'h15_5555_5555_5557}, 0);
    queue_beat(second_beat(f), 0);
    queue_ray(config_ray(k), 4);
    k++;
    wait_drained();
  endtask

  // RESET IN MID-TRAFFIC
  task automatic wait_mid_traffic();
    longint start;
    start = cycle;
    while (!(l1_outstanding > 0 && tri_outstanding > 0 && rays_open() >= 12)) begin
      @(posedge clk);
      if (cycle - start > 4000) begin
        fail("traffic never had node and leaf requests outstanding together");
        return;
      end
    end
    cycles(rnd_range(RNG_TEST, 0, 7));
  endtask

  // Results are held for a while first, so that some wait in the block when the reset comes. A
  // configuration beat offered then waits for a drain that never comes, and the reset must drop it.
  task automatic reset_in_traffic(int length, logic [31:0] next_tags, int count, bit with_config);
    longint released;
    int accepted;
    longint start;
    if (with_config) begin
      start = cycle;
      while ((send_queue.size() > 0 || has_item) && cycle - start < 2000)
        @(posedge clk);
      queue_config(BASE_B, 2'd3, 2'd1, 0);
      while (!cfg_pending && cycle - start < 2000)
        @(posedge clk);
      if (!cfg_pending)
        fail("the configuration beat before the reset was never taken");
    end
    out_ready_mode = 2;
    cycles(60);
    l1_inject_in_reset = inject_in_reset;
    tri_inject_in_reset = inject_in_reset;
    @(posedge clk);
    rst_n <= 0;
    @(posedge clk);
    bench_reset();
    queue_case_rays(0, count, next_tags, 0);
    repeat (length - 1) @(posedge clk);
    rst_n <= 1;
    released = cycle;
    accepted = beats_accepted;
    while (beats_accepted == accepted) begin
      @(posedge clk);
      if (cycle - released > 200) begin
        fail("no beat taken within 200 cycles after the reset");
        return;
      end
    end
    $display("reset of %0d cycles released at cycle %0d: first beat taken %0d cycles after rst_n rose", length,
             released, cycle - released);
    out_ready_mode = 1;
    l1_inject_in_reset = 0;
    tri_inject_in_reset = 0;
  endtask

  task automatic run_reset();
    int count;
    load_case("random");
    count = (ray_count < 60) ? ray_count : 60;
    out_ready_mode = 1;
    out_ready_pct = 80;
    l1_mode = 1;
    l1_latency_min = 10;
    l1_latency_max = 50;
    tri_mode = 1;
    tri_latency_min = 5;
    tri_latency_max = 30;
    credit_delay = 0;
    credit_delay_max = 4;

    // scan_en bypasses the tile clock gates. It is raised only inside a reset that outlasts it, since
    // a shift scrambles every register.
    @(posedge clk);
    scan_en <= 1;
    cycles(4);
    scan_en <= 0;
    reset_block(16);

    queue_case_rays(0, count, 32'h1000_0000, 0);
    wait_mid_traffic();
    reset_in_traffic(5, 32'h2000_0000, count, 0);
    wait_mid_traffic();
    reset_in_traffic(2, 32'h3000_0000, count, 1);
    wait_mid_traffic();
    reset_in_traffic(3, 32'h4000_0000, count, 0);
    wait_mid_traffic();
    reset_in_traffic(9, 32'h5000_0000, count, 1);
    wait_drained();
  endtask

  // REGISTER FILE AND REFINE
  // Each ray of the sweep walks its own copy of a small scene along +z. The root holds a leaf whose
  // triangle is hit at t = 3 and an internal node N1, and N1 holds a near node N2 (entry 1.5) and a far
  // node F (entry 10). N2's fill takes 200 cycles, so F could only be popped long after the leaf's hit
  // is back, and the hit must keep F from ever being requested, wherever it lands around N1's push.
  localparam logic [31:0] FP_MINUS_2 = 32'hc000_0000;
  localparam logic [31:0] FP_MINUS_4 = 32'hc080_0000;
  localparam logic [31:0] FP_8 = 32'h4100_0000;
  localparam logic [31:0] FP_5 = 32'h40a0_0000;
  localparam logic [31:0] FP_6 = 32'h40c0_0000;
  localparam logic [31:0] FP_1_8 = 32'h3fe6_6666;

  function automatic logic [47:0] scene_box(int z_low, int z_high);
    return {8'(z_high), 8'd28, 8'd28, 8'(z_low), 8'd4, 8'd4};
  endfunction

  function automatic logic [31:0] internal_child(int index);
    return {2'b01, 6'b0, 24'(index)};
  endfunction

  function automatic logic [31:0] leaf_child(int first);
    return {2'b10, 26'(first), 4'd0};
  endfunction

  function automatic logic [511:0] scene_node(logic [47:0] box0, logic [31:0] child0, logic [47:0] box1,
                                              logic [31:0] child1);
    logic [511:0] node;
    node = '0;
    node[31:0] = FP_MINUS_2;
    node[63:32] = FP_MINUS_2;
    node[119:96] = {8'd124, 8'd124, 8'd124};
    node[175:128] = box0;
    node[223:176] = box1;
    node[351:320] = child0;
    node[383:352] = child1;
    return node;
  endfunction

  function automatic logic [383:0] scene_triangle(logic [31:0] x0, logic [31:0] y0, logic [31:0] x1,
                                                  logic [31:0] y1, logic [31:0] x2, logic [31:0] y2,
                                                  logic [31:0] z, logic [31:0] prim);
    return {63'h0, 1'b1, prim, z, y2, x2, z, y1, x1, z, y0, x0};
  endfunction

  function automatic void build_subtree(int n);
    node_mem[n] = scene_node(scene_box(20, 28), leaf_child(0), scene_box(8, 160), internal_child(n + 1));
    node_mem[n + 1] = scene_node(scene_box(12, 16), internal_child(n + 2), scene_box(80, 96),
                                 internal_child(n + 3));
    node_mem[n + 2] = scene_node(scene_box(13, 15), leaf_child(2), '0, '0);
    node_mem[n + 3] = scene_node(scene_box(84, 92), leaf_child(1), '0, '0);
  endfunction

  function automatic int scene_ray(int root, real x, real y, logic [31:0] tag);
    ray_fields_t f;
    int id;
    f.org = {32'h0, real_to_f32(y), real_to_f32(x)};
    f.dir = {32'h3f80_0000, 32'h0, 32'h0};
    f.tmin = 32'h0;
    f.tmax = 32'h42c8_0000;
    f.root = 24'(root);
    f.flags = 8'h0;
    f.tag = tag;
    id = new_record(f, -1, -1);
    rays[id].expect_valid = 1;
    rays[id].expect_own = 1;
    return id;
  endfunction

  // REFINE WITH THE POP HELD
  // A ray walks node H, whose nearest child A (entry 1) holds the closest hit at 1.5 and whose two leaves
  // hit at 5 and then at 3. The L1 takes no request from just after H's request until both leaf hits are
  // back, and the other slots wait for their roots, so the ray's tile runs out of request credits and A
  // stays on top of the stack while both hits refine the ray. A must survive both. The hit at 5 names a
  // primitive with a large low byte, so that a refine that read that command word in place of A's own
  // distance would cull A.
  localparam int HELD_ROOT = 2048;
  localparam int HELD_CHILD = 2049;
  localparam int HELD_FILLER_ROOT = 2056;
  localparam int HELD_EARLY_ROOT = 2064;
  localparam int HELD_FILL_LATENCY = 700;  // the fillers take about 9 cycles each to dispatch

  function automatic logic [511:0] held_node(real base_x, logic [47:0] box0, logic [31:0] child0,
                                             logic [47:0] box1, logic [31:0] child1, logic [47:0] box2,
                                             logic [31:0] child2);
    logic [511:0] node;
    node = scene_node(box0, child0, box1, child1);
    node[31:0] = real_to_f32(base_x);
    node[271:224] = box2;
    node[415:384] = child2;
    return node;
  endfunction

  // A triangle at height z over x - 1 to x + 2 and y from -1 to 2.
  function automatic logic [383:0] held_triangle(real x, real z, logic [31:0] prim);
    return scene_triangle(real_to_f32(x - 1.0), real_to_f32(-1.0), real_to_f32(x - 1.0), real_to_f32(2.0),
                          real_to_f32(x + 2.0), real_to_f32(-1.0), real_to_f32(z), prim);
  endfunction

  function automatic void build_held_scene();
    tri_mem[3] = held_triangle(100.0, 1.5, 32'h0000_0701);
    tri_mem[4] = held_triangle(100.0, 3.0, 32'h0000_0703);
    tri_mem[5] = held_triangle(100.0, 5.0, 32'h0000_077e);
    tri_mem[6] = held_triangle(200.0, 2.0, 32'h0000_0710);
    node_mem[HELD_ROOT] = held_node(98.0, scene_box(8, 16), internal_child(HELD_CHILD), scene_box(16, 44),
                                    leaf_child(5), scene_box(20, 28), leaf_child(4));
    node_mem[HELD_CHILD] = held_node(98.0, scene_box(10, 14), leaf_child(3), '0, '0, '0, '0);
    node_mem[HELD_FILLER_ROOT] = held_node(198.0, scene_box(12, 20), leaf_child(6), '0, '0, '0, '0);
    node_mem[HELD_EARLY_ROOT] = node_mem[HELD_FILLER_ROOT];
  endfunction

  // Right after a reset the round robin gives the first rays tiles 0, 1 and so on, so the held ray goes to
  // slot 0 of the given tile behind one ray for each tile before it. Those rays take another root, so that
  // the fillers' root is still cold.
  task automatic run_held_refine(int tile, logic [31:0] tags);
    int ray;
    int id;
    int leaves_before;
    longint start;
    longint released;
    for (int k = 0; k < tile; k++)
      queue_ray(scene_ray(HELD_EARLY_ROOT, 200.0 + 0.02 * k, 0.5, tags + 32'h100 + k), 0);
    l1_node_latency[HELD_ROOT] = HELD_FILL_LATENCY;
    ray = scene_ray(HELD_ROOT, 100.0, 0.0, tags);
    node_owner[HELD_ROOT] = ray;
    queue_ray(ray, 0);
    start = cycle;
    while (rays[ray].child_request_cycle < 0 && cycle - start < 400)
      @(posedge clk);
    l1_ready_pct = 0;
    node_owner.delete();
    node_owner[HELD_CHILD] = ray;
    rays[ray].child_request_cycle = -1;
    while ((rays_open() > 1 || tri_outstanding > 0 || send_queue.size() > 0 || has_item) && cycle - start < 400)
      @(posedge clk);
    leaves_before = tri_requests;
    for (int k = 0; k < TILES * SLOTS - 1; k++) begin
      id = scene_ray(HELD_FILLER_ROOT, 200.0 + 0.02 * k, 0.0, tags + 32'h200 + k);
      queue_ray(id, 0);
    end

    // Both leaf hits of H back and applied, with the L1 still closed
    while ((tri_requests - leaves_before < 2 || tri_outstanding > 0) && cycle - start < HELD_FILL_LATENCY + 400)
      @(posedge clk);
    cycles(20);
    released = cycle;
    if (tri_requests - leaves_before != 2 || tri_outstanding != 0)
      fail($sformatf("held refine: %0d leaf requests and %0d outstanding by cycle %0d, expected H's two answered",
                     tri_requests - leaves_before, tri_outstanding, cycle));
    else if (!rays[id].dispatched || rays[id].dispatch_cycle > rays[ray].first_hit_cycle)
      fail($sformatf("held refine: the last filler was not dispatched before the first leaf hit of %s",
                     ray_text(ray)));
    l1_ready_pct = 100;
    wait_drained();
    if (rays[ray].child_request_cycle < released)
      fail($sformatf("held refine: %s never requested A after the L1 opened", ray_text(ray)));
    else
      $display("held refine: %s in tile %0d slot %0d requested A %0d cycles after the L1 opened", ray_text(ray),
               rays[ray].tile, rays[ray].slot, rays[ray].child_request_cycle - released);
    l1_node_latency.delete();
    node_owner.delete();
  endtask

  task automatic run_refine();
    int id;
    int ids [4];
    int offset;
    int hits_early;
    int hits_late;
    int lowest;
    int highest;
    clear_case();
    tri_mem[0] = scene_triangle(FP_MINUS_4, FP_MINUS_4, FP_MINUS_4, FP_8, FP_8, FP_MINUS_4, 32'h4040_0000, 32'd100);
    tri_mem[1] = scene_triangle(FP_MINUS_4, FP_MINUS_4, FP_MINUS_4, FP_8, FP_8, FP_MINUS_4, 32'h4130_0000, 32'd101);
    tri_mem[2] = scene_triangle(FP_5, FP_5, FP_5, FP_6, FP_6, FP_5, FP_1_8, 32'd102);
    tri_count = 7;
    for (int j = 0; j < 4; j++)
      build_subtree(8 * j);
    for (int r = 0; r < 48; r++)
      build_subtree(1024 + 8 * r);
    build_held_scene();
    index_case();
    l1_mode = 0;
    l1_latency = 6;
    tri_mode = 0;
    credit_delay = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      reset_block(8);
      run_held_refine(tile, 32'h0700_0000 + (tile << 16));
    end

    // Sweep: four rays per step on a cold buffer, leaf latencies 1 to 96
    hits_early = 0;
    hits_late = 0;
    lowest = 1 << 30;
    highest = -(1 << 30);
    for (int j = 0; j < 4; j++) begin
      forbidden_node[8 * j + 3] = 1;
      l1_node_latency[8 * j + 2] = 200;
    end
    for (int step = 0; step < 24; step++) begin
      queue_config(step[0] ? BASE_B : BASE_A, 2'd0, 2'd0, 0);
      for (int j = 0; j < 4; j++) begin
        ids[j] = scene_ray(8 * j, -1.0 + 0.5 * j, -0.25, 32'h0500_0000 + 4 * step + j);
        rays[ids[j]].tri_latency = 1 + step + 24 * j;
        node_owner[8 * j + 2] = ids[j];
        queue_ray(ids[j], 0);
      end
      wait_drained();
      for (int j = 0; j < 4; j++) begin
        if (rays[ids[j]].first_hit_cycle < 0 || rays[ids[j]].child_request_cycle < 0) begin
          fail($sformatf("%s: no hit returned or no request for N2", ray_text(ids[j])));
          continue;
        end
        offset = int'(rays[ids[j]].first_hit_cycle - rays[ids[j]].child_request_cycle);
        if (offset < 0)
          hits_early++;
        else
          hits_late++;
        if (offset < lowest)
          lowest = offset;
        if (offset > highest)
          highest = offset;
      end
    end
    $display("refine sweep: leaf hit returned %0d to %0d cycles after the request for N2, %0d before and %0d after",
             lowest, highest, hits_early, hits_late);
    if (hits_early == 0 || hits_late == 0)
      fail("the sweep did not move the leaf hit across N1's push");
    $display("FIGURE refine_sweeps %0d", hits_early + hits_late);

    // Every slot busy with short latencies, so that pushes, tester reads, leaf sends and hits of one tile
    // fall in one cycle
    forbidden_node.delete();
    l1_node_latency.delete();
    node_owner.delete();
    out_ready_mode = 1;
    out_ready_pct = 85;
    tri_mode = 1;
    for (int round = 0; round < 4; round++) begin
      l1_latency = 2 + 3 * round;
      tri_latency_min = 1;
      tri_latency_max = 4 + 8 * round;
      queue_config(round[0] ? BASE_A : BASE_B, 2'd0, 2'd0, 0);
      for (int r = 0; r < 48; r++) begin
        id = scene_ray(1024 + 8 * r, -1.2 + 0.05 * r, 0.3, 32'h0600_0000 + 64 * round + r);
        queue_ray(id, 0);
      end
      wait_drained();
    end
  endtask

  // SPILL, REFILL AND CONTINUATIONS
  bit pressure_on = 0;

  task automatic apply_pressure();
    while (pressure_on) begin
      out_ready_mode = 2;
      credit_hold = 1;
      cycles(1000);
      credit_hold = 0;
      cycles(400);
      out_ready_mode = 1;
      out_ready_pct = 50;
      cycles(600);
    end
    out_ready_mode = 0;
    credit_hold = 0;
  endtask

  task automatic run_deep();
    load_case("deep");
    l1_mode = 1;
    l1_latency_min = 4;
    l1_latency_max = 40;
    tri_mode = 1;
    tri_latency_min = 2;
    tri_latency_max = 30;
    credit_delay = 0;
    credit_delay_max = 3;
    extra_credit_pct = 50;
    reset_block(8);
    cycles(40);
    extra_credit_pct = 0;
    queue_case_rays_cold(22);
    pressure_on = 1;
    fork
      apply_pressure();
    join_none
    wait_drained();
    pressure_on = 0;
    if (continuations_seen == 0)
      fail("the deep case returned no continuation, so a full spill region was never reached");
    $display("deep: %0d continuations, %0d results with the continued flag", continuations_seen, continued_results);

    // Full spill regions in every tile, with entry distances below 2
    cycles(20);
    load_case("spill");
    queue_config(BASE_A, 2'd0, 2'd0, 0);
    queue_case_rays(0, ray_count, 32'h0800_0000, 0);
    wait_drained();
    $display("spill: %0d continuations in all, %0d results with the continued flag", continuations_seen,
             continued_results);
  endtask

  // ANY-HIT
  task automatic run_anyhit();
    load_case("anyhit");
    out_ready_mode = 1;
    out_ready_pct = 90;
    l1_mode = 1;
    l1_latency_min = 10;
    l1_latency_max = 60;
    tri_mode = 1;
    tri_latency_min = 1;
    tri_latency_max = 50;
    credit_delay = 0;
    credit_delay_max = 6;
    reset_block(8);
    queue_case_rays_cold(32);
    wait_drained();
    if (ended_seen == 0)
      fail("no ray was ended by an any-hit");
  endtask

  // SUBNORMAL T-MAX
  // A ray from (2, 4, 4) along +x walks private nodes based at the origin with planes a quarter apart. A box
  // from x = 0 holds the origin and is entered at t-min; a box from x = 2 is entered at exactly 0. A t-max of
  // 0x80000001 stands for -0, so a child entered at +0 lies within it.
  localparam logic [31:0] FP_1 = 32'h3f80_0000;
  localparam logic [31:0] FP_2 = 32'h4000_0000;
  localparam logic [31:0] FP_4 = 32'h4080_0000;
  localparam logic [31:0] FP_MINUS_1 = 32'hbf80_0000;
  localparam logic [31:0] TMAX_MINUS_TINY = 32'h8000_0001;  // -2^-149
  localparam logic [31:0] TMAX_MINUS_ZERO = 32'h8000_0000;
  localparam int ZERO_ROOT = 100;
  localparam int ZERO_CHILD = 101;
  localparam int SPILL_ROOT = 200;
  localparam int SPILL_NEAR = 201;   // nearest child of the root, whose pushes spill
  localparam int SPILL_FIRST = 202;  // its first child, pushing four more
  localparam int SPILL_SIDE = 210;   // two more children of the root
  localparam int SPILL_FAR = 212;    // the root's child entered at +0

  int walk_nodes [$];
  logic [29:0] walk_leaves [$];
  logic [31:0] subnormal_tag = 32'h0a00_0000;

  function automatic void put_child(int index, int c, int x_low, logic [31:0] child);
    node_mem[index][119:96] = {8'd125, 8'd125, 8'd125};
    node_mem[index][128 + 48 * c +: 48] = {8'd255, 8'd255, 8'd255, 8'd0, 8'd0, 8'(x_low)};
    node_mem[index][320 + 32 * c +: 32] = child;
  endfunction

  function automatic logic [383:0] wall_triangle(real x, real y0, real z0, real y1, real z1, real y2, real z2,
                                                 logic [31:0] prim);
    return {63'h0, 1'b1, prim, real_to_f32(z2), real_to_f32(y2), real_to_f32(x), real_to_f32(z1), real_to_f32(y1),
            real_to_f32(x), real_to_f32(z0), real_to_f32(y0), real_to_f32(x)};
  endfunction

  // Far off the ray
  function automatic logic [383:0] miss_triangle(logic [31:0] prim);
    return wall_triangle(30.0, 40.0, 40.0, 40.0, 48.0, 48.0, 40.0, prim);
  endfunction

  // In the plane x = 2 through the origin, a triangle gives t = +0 or, wound the other way, t = -0.
  function automatic logic [383:0] plus_zero_triangle(logic [31:0] prim);
    return wall_triangle(2.0, 0.0, 0.0, 0.0, 16.0, 16.0, 0.0, prim);
  endfunction

  function automatic logic [383:0] minus_zero_triangle(logic [31:0] prim);
    return wall_triangle(2.0, 0.0, 0.0, 16.0, 0.0, 0.0, 16.0, prim);
  endfunction

  function automatic logic [29:0] leaf_address(int first);
    logic [31:0] child;
    child = leaf_child(first);
    return child[29:0];
  endfunction

  // Root with one child in slot 0, a leaf or an internal node over a leaf
  task automatic build_zero_scene(bit internal, logic [383:0] triangle);
    clear_case();
    tri_mem[0] = triangle;
    tri_count = 1;
    walk_nodes.delete();
    walk_leaves.delete();
    walk_nodes.push_back(ZERO_ROOT);
    walk_leaves.push_back(leaf_address(0));
    if (internal) begin
      put_child(ZERO_ROOT, 0, 0, internal_child(ZERO_CHILD));
      put_child(ZERO_CHILD, 0, 0, leaf_child(0));
      walk_nodes.push_back(ZERO_CHILD);
    end else
      put_child(ZERO_ROOT, 0, 0, leaf_child(0));
    index_case();
  endtask

  // The root's children are three nodes entered at t-min and SPILL_FAR, entered at +0, which sorts to the
  // bottom of the stack. The second and third pushes leave seven and nine entries, so SPILL_FAR is the first
  // spill and comes back by the last refill, where the refill keep compare alone decides whether it is walked.
  task automatic build_spill_scene();
    int leaves;
    clear_case();
    walk_nodes.delete();
    walk_leaves.delete();
    put_child(SPILL_ROOT, 0, 0, internal_child(SPILL_NEAR));
    put_child(SPILL_ROOT, 1, 0, internal_child(SPILL_SIDE));
    put_child(SPILL_ROOT, 2, 0, internal_child(SPILL_SIDE + 1));
    put_child(SPILL_ROOT, 3, 8, internal_child(SPILL_FAR));
    for (int c = 0; c < 4; c++) begin
      put_child(SPILL_NEAR, c, 0, internal_child(SPILL_FIRST + c));
      put_child(SPILL_FIRST, c, 0, internal_child(SPILL_FIRST + 4 + c));
    end
    for (int n = SPILL_ROOT; n <= SPILL_FAR; n++)
      walk_nodes.push_back(n);

    // One leaf below every node without children
    leaves = 0;
    for (int n = SPILL_FIRST + 1; n <= SPILL_FAR; n++) begin
      tri_mem[leaves] = miss_triangle(32'h0000_0300 + leaves);
      put_child(n, 0, 0, leaf_child(leaves));
      walk_leaves.push_back(leaf_address(leaves));
      leaves++;
    end
    tri_count = leaves;
    index_case();
  endtask

  // One ray on a block fresh from reset, with node base 0 and no configuration beat. Every node of
  // walk_nodes and every leaf of walk_leaves must be requested once and nothing else, each leaf with the
  // ray's t-max, and the result must follow the last leaf response.
  task automatic walk_alone(string name, logic [31:0] tmin, logic [31:0] tmax, int root, bit hit,
                            logic [31:0] distance, logic [31:0] prim);
    ray_fields_t f;
    int id;
    int errors_before;
    int nodes_seen;
    int leaves_seen;
    string verdict;
    errors_before = errors;
    reset_block(8);
    node_request_count.delete();
    leaf_request_count.delete();
    leaf_request_tmax.delete();
    f.org = {FP_4, FP_4, FP_2};
    f.dir = {32'h0, 32'h0, FP_1};
    f.tmin = tmin;
    f.tmax = tmax;
    f.root = 24'(root);
    f.flags = 8'h0;
    f.tag = subnormal_tag;
    subnormal_tag++;
    id = new_record(f, -1, -1);
    rays[id].expect_valid = 1;
    rays[id].expect_own = 1;
    queue_ray(id, 0);
    wait_drained();

    // Node and leaf requests
    nodes_seen = 0;
    foreach (walk_nodes[k])
      if (node_request_count.exists(walk_nodes[k])) begin
        nodes_seen++;
        if (node_request_count[walk_nodes[k]] != 1)
          fail($sformatf("%s: node %0d requested %0d times", name, walk_nodes[k], node_request_count[walk_nodes[k]]));
      end else
        fail($sformatf("%s: no request for node %0d", name, walk_nodes[k]));
    foreach (node_request_count[n])
      if (!(n inside {walk_nodes}))
        fail($sformatf("%s: request for node %0d, which the walk does not reach", name, n));
    leaves_seen = 0;
    foreach (walk_leaves[k])
      if (leaf_request_count.exists(walk_leaves[k])) begin
        leaves_seen++;
        if (leaf_request_count[walk_leaves[k]] != 1)
          fail($sformatf("%s: leaf %h requested %0d times", name, walk_leaves[k], leaf_request_count[walk_leaves[k]]));
        if (!passed_on(leaf_request_tmax[walk_leaves[k]], tmax))
          fail($sformatf("%s: leaf %h requested with t-max %h, where the ray's is %h", name, walk_leaves[k],
                         leaf_request_tmax[walk_leaves[k]], tmax));
      end else
        fail($sformatf("%s: no request for leaf %h", name, walk_leaves[k]));
    foreach (leaf_request_count[leaf])
      if (!(leaf inside {walk_leaves}))
        fail($sformatf("%s: request for leaf %h, which the walk does not reach", name, leaf));

    // Result
    if (rays[id].result_data[96] != hit ||
        (hit && (rays[id].result_data[63:32] != distance || rays[id].result_data[95:64] != prim)))
      fail($sformatf("%s: result hit %0d at %h primitive %h, expected hit %0d at %h primitive %h", name,
                     rays[id].result_data[96], rays[id].result_data[63:32], rays[id].result_data[95:64], hit,
                     hit ? distance : tmax, hit ? prim : 32'h0));
    if (rays[id].last_answer_cycle >= 0 && rays[id].result_cycle <= rays[id].last_answer_cycle)
      fail($sformatf("%s: result at cycle %0d, not after the leaf response at cycle %0d", name,
                     rays[id].result_cycle, rays[id].last_answer_cycle));
    if (errors == errors_before)
      verdict = "as expected";
    else
      verdict = "failed";
    $display("subnormal t-max, %s: %0d of %0d nodes and %0d of %0d leaves requested, result hit %0d at %h, %s",
             name, nodes_seen, walk_nodes.size(), leaves_seen, walk_leaves.size(), rays[id].result_data[96],
             rays[id].result_data[63:32], verdict);
  endtask

  task automatic run_subnormal_tmax();
    l1_mode = 0;
    l1_latency = 10;
    tri_mode = 0;
    tri_latency = 6;
    credit_delay = 0;

    // Push cull, the first ray after the power-up reset
    build_zero_scene(0, miss_triangle(32'h0000_0101));
    walk_alone("leaf child at +0, t-max 80000001", 32'h0, TMAX_MINUS_TINY, ZERO_ROOT, 0, 32'h0, 32'h0);
    build_zero_scene(1, miss_triangle(32'h0000_0101));
    walk_alone("internal child at +0, t-max 80000001", 32'h0, TMAX_MINUS_TINY, ZERO_ROOT, 0, 32'h0, 32'h0);
    build_zero_scene(0, miss_triangle(32'h0000_0101));
    walk_alone("leaf child at +0, t-max 807fffff", 32'h0, 32'h807f_ffff, ZERO_ROOT, 0, 32'h0, 32'h0);

    // Push cull controls
    walk_alone("leaf child at +0, t-max 80000000", 32'h0, TMAX_MINUS_ZERO, ZERO_ROOT, 0, 32'h0, 32'h0);
    walk_alone("leaf child at +0, t-max 00000001", 32'h0, 32'h0000_0001, ZERO_ROOT, 0, 32'h0, 32'h0);
    walk_alone("leaf child at +0, t-max 007fffff", 32'h0, 32'h007f_ffff, ZERO_ROOT, 0, 32'h0, 32'h0);
    build_zero_scene(1, miss_triangle(32'h0000_0101));
    walk_alone("internal child at +0, t-max 80000000", 32'h0, TMAX_MINUS_ZERO, ZERO_ROOT, 0, 32'h0, 32'h0);

    // Accept compare. With t-min -1 the leaf is entered at -1 and kept whatever form the t-max takes, so only
    // the accept compare decides on its hit at a zero.
    build_zero_scene(0, plus_zero_triangle(32'h0000_0102));
    walk_alone("hit at +0, t-max 80000001", FP_MINUS_1, TMAX_MINUS_TINY, ZERO_ROOT, 1, 32'h0000_0000,
               32'h0000_0102);
    build_zero_scene(0, minus_zero_triangle(32'h0000_0103));
    walk_alone("hit at -0, t-max 80000001", FP_MINUS_1, TMAX_MINUS_TINY, ZERO_ROOT, 1, 32'h8000_0000,
               32'h0000_0103);

    // Accept compare controls
    build_zero_scene(0, plus_zero_triangle(32'h0000_0102));
    walk_alone("hit at +0, t-max 80000000", FP_MINUS_1, TMAX_MINUS_ZERO, ZERO_ROOT, 1, 32'h0000_0000,
               32'h0000_0102);
    walk_alone("hit at +0, t-max 00000001", FP_MINUS_1, 32'h0000_0001, ZERO_ROOT, 1, 32'h0000_0000, 32'h0000_0102);

    // Refill keep compare, with its control
    build_spill_scene();
    walk_alone("refill at +0, t-max 80000001", FP_MINUS_1, TMAX_MINUS_TINY, SPILL_ROOT, 0, 32'h0, 32'h0);
    walk_alone("refill at +0, t-max 80000000", FP_MINUS_1, TMAX_MINUS_ZERO, SPILL_ROOT, 0, 32'h0, 32'h0);
  endtask

  // NUMERIC EDGES
  // Each ray is sent as a row of copies, so that the round robin puts a copy in every tile and both ray
  // registers of the dispatch unit see it. With TILES x SLOTS copies in a row, copies also reach the higher
  // slots of every tile. The copy number in the pass-through flag bits keeps most copies apart on the
  // triangle link.
  task automatic queue_copies(logic [31:0] tag_offset, int copies);
    int id;
    for (int r = 0; r < ray_count; r++)
      for (int copy = 0; copy < copies; copy++) begin
        id = case_ray(r, case_tag(r) + (copy << 20) + tag_offset, 0);
        rays[id].f.flags[7:3] = 5'(copy % 32);
        queue_ray(id, 0);
      end
  endtask

  task automatic run_edges();
    // Directed first, so that its first ray is the first beat after the power-up reset
    run_subnormal_tmax();

    load_case("edges");
    l1_mode = 0;
    l1_latency = 10;
    tri_mode = 0;
    tri_latency = 6;
    reset_block(8);
    queue_copies(0, TILES);
    wait_drained();

    // Rounding of the inverse, t-max near 2^96, refines against every stack position and equal distances
    load_case("limits");
    queue_config(BASE_B, 2'd0, 2'd0, 0);
    queue_copies(32'h4000_0000, TILES * SLOTS);
    wait_drained();

    // Box cases, each walked by a ray of its own over private nodes behind a change of base, with fills out
    // of order and results held now and then. Each ray's node requests must follow its walk.
    load_case("boxes");
    queue_config(BASE_A, 2'd0, 2'd0, 0);
    out_ready_mode = 1;
    out_ready_pct = 80;
    l1_mode = 1;
    l1_latency_min = 2;
    l1_latency_max = 16;
    queue_case_rays(0, ray_count, 32'h6000_0000, 0);
    wait_drained();
    finish_walks();
  endtask

  // NODE-BUFFER CONFLICTS
  task automatic run_conflict();
    load_case("conflict");
    l1_mode = 2;
    l1_batch_wait = 16;
    l1_tag_noise = 1;
    l1_ready_pct = 60;
    tri_mode = 0;
    tri_latency = 4;
    reset_block(8);
    queue_case_rays(0, ray_count, 0, 0);
    wait_drained();
  endtask

  // RESULT BACKPRESSURE
  task automatic run_results_backpressure();
    int count;
    longint start;
    load_case("workload");
    count = (ray_count < 144) ? ray_count : 144;
    l1_mode = 0;
    l1_latency = 10;
    tri_mode = 0;
    tri_latency = 6;
    out_ready_mode = 2;
    reset_block(8);
    queue_case_rays(0, count, 0, 0);

    // Results pile up in the block until nothing moves
    start = cycle;
    while (cycle - last_progress < 400 && cycle - start < 6000)
      @(posedge clk);
    if (results_seen != 0)
      fail("a result moved while sched_out_ready was low");
    $display("results held: block still after %0d cycles with %0d rays dispatched", cycle - start, rays_open());
    out_ready_mode = 0;
    cycles(300);
    out_ready_mode = 2;
    cycles(1500);
    out_ready_mode = 1;
    out_ready_pct = 30;
    wait_drained();
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    if ($test$plusargs("inject=0"))
      inject_in_reset = 0;
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases/";
    seed_all(seed);
    $display("run %s, seed %0d, clock period %0.3f ns", test, seed, period_ns);
    self_test_conversions();
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    case (test)
      "workload": run_workload();
      "random": run_random();
      "config": run_config();
      "reset": run_reset();
      "refine": run_refine();
      "deep": run_deep();
      "anyhit": run_anyhit();
      "edges": run_edges();
      "conflict": run_conflict();
      "results_backpressure": run_results_backpressure();
      "stress": run_stress();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
