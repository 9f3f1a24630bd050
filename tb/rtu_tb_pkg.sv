// Case data, ray bookkeeping, arithmetic references and knobs shared by the bench models.
package rtu_tb_pkg;

  import rtu_pkg::*;

  // LIMITS
  localparam int MEM_WORDS = 65536;
  localparam int MAX_RAYS = 16384;
  localparam int MESSAGE_LIMIT = 30;  // failures printed

  // rst_n is registered at the port, so the port registers answer it from the third edge that samples it low.
  // A reset edge with scan_en high restarts the count, since the netlist's scan flops shift then instead of
  // taking the reset.
  localparam int RESET_SETTLE = 3;

  // RUN STATE
  longint cycle = 0;
  longint last_progress = 0;
  int errors = 0;
  bit trace = 0;                // +trace prints every transfer

  // CASE DATA
  logic [511:0] node_mem [0:MEM_WORDS-1];
  logic [383:0] tri_mem [0:MEM_WORDS-1];
  logic [511:0] ray_mem [0:MEM_WORDS-1];
  logic [127:0] expect_mem [0:MEM_WORDS-1];
  logic [31:0] meta_mem [0:3];
  int ray_count = 0;
  int node_count = 0;
  int tri_count = 0;
  int bvh_depth = 0;
  string case_root = "tests/cases/";  // +cases=FOLDER/ reads the case files from elsewhere
  logic [31:0] leaf_mem [0:MEM_WORDS-1];  // leaves.hex: offset per ray, then sorted leaf lists
  bit node_known [0:MEM_WORDS-1];  // a root or an internal child of some node
  logic [31:0] walk_mem [0:MEM_WORDS-1];  // walks.hex: offset per ray, then the node indices in request order
  bit walk_on = 0;
  int walk_owner [int];         // node index to case ray
  int walk_seen [int];          // case ray to node requests so far
  int walk_checks = 0;
  bit leaf_known [logic [29:0]];
  int prim_first [logic [31:0]];
  bit prim_shared [logic [31:0]];

  // RAY RECORDS
  typedef struct packed {
    logic [31:0] tag;
    logic [7:0] flags;
    logic [31:0] tmax;
    logic [23:0] root;
    logic [31:0] tmin;
    logic [95:0] dir;
    logic [95:0] org;
  } ray_fields_t;

  typedef struct {
    ray_fields_t f;
    int family;                 // record of the ray that the scheduler was given
    int case_index;             // -1 for a continuation or a scene ray
    int epoch;                  // reset count at dispatch
    bit any_hit;                // effective any-hit flag at dispatch
    logic [1:0] cull;
    logic [41:0] base;
    bit dispatched;
    bit done;
    int continuations;
    int tri_latency;            // -1 follows the model's own setting
    longint dispatch_cycle;
    longint first_hit_cycle;    // first leaf response with a hit
    longint child_request_cycle;
    logic [127:0] model_expected;  // expect.hex word of the case ray
    int tile;                   // ray id seen on its leaf requests, -1 until known
    int slot;
    int previous;               // record dispatched just before this one, -1 for none
    int open_before;            // rays without a result when this one was dispatched
    bit order_unknown;          // a leaf request matched this ray and another one
    bit record_hit;             // hit record built from the responses in the order sent
    logic [31:0] record_tmax;
    logic [31:0] record_prim;
    bit record_ended;
    logic [127:0] result_data;
    longint result_cycle;
    longint last_answer_cycle;  // last leaf response sent to the block
    // family totals, kept in the family's own record
    int open_rays;
    bit best_hit;
    logic [31:0] best_dist;
    logic [31:0] best_prim;
    bit any_ended;
    bit family_done;
    bit expect_valid;
    bit expect_own;             // brute force at dispatch, under the configuration then in force
    logic [127:0] expected;
  } ray_record_t;

  ray_record_t rays [0:MAX_RAYS-1];
  int ray_records = 0;
  int tag_map [logic [31:0]];
  bit dead_tags [logic [31:0]];
  bit inflight [int];
  int families_pending = 0;     // rays given to the scheduler since the last reset and not yet complete
  int families_done = 0;
  int results_seen = 0;
  int continuations_seen = 0;
  int ended_seen = 0;
  int continued_results = 0;
  longint completion_cycle [$];
  int completion_family [$];
  longint completion_leaves [$];       // leaf requests so far, at each completion
  longint completion_starved [$];      // cycles so far with no triangle credit, at each completion
  longint completion_held [$];         // cycles so far with a beat offered and sched_in_ready low
  longint starved_cycles = 0;
  longint held_cycles = 0;
  int epoch = 0;
  logic [31:0] continuation_tag = 32'hc000_0000;
  int last_dispatched = -1;

  // REQUESTS PER NODE AND LEAF
  int node_request_count [int];
  int leaf_request_count [logic [29:0]];
  logic [31:0] leaf_request_tmax [logic [29:0]];  // t-max of the latest request

  // LEAVES SENT PER FAMILY
  bit family_leaf [longint];     // {family, leaf address}
  int family_leaf_count [int];
  bit family_ambiguous [int];    // a leaf request matched rays of several families
  int leaf_checks = 0;
  int complete_checks = 0;

  // SEND QUEUES
  typedef struct {
    logic [255:0] beat0;
    logic [255:0] beat1;
    int beats;                  // 1 or 2
    int ray;                    // record dispatched by the second beat, -1 for none
    int gap;                    // idle cycles before the first beat
    bit is_config;
  } item_t;

  item_t send_queue [$];
  item_t continuation_queue [$];
  item_t current_item;
  bit has_item = 0;
  int beat_index = 0;
  int gap_left = 0;
  int beats_accepted = 0;

  // CONFIGURATION IN FORCE
  logic [41:0] cfg_base = '0;
  logic [1:0] cfg_cull = '0;
  logic [1:0] cfg_policy = '0;
  bit cfg_pending = 0;
  logic [41:0] pend_base;
  logic [1:0] pend_cull;
  logic [1:0] pend_policy;
  int configs_applied = 0;
  int root_check_ray = -1;      // first ray after a base change, whose root must be fetched
  bit root_check_armed = 0;
  bit root_check_seen = 0;
  int root_checks_passed = 0;

  // SCHEDULER KNOBS
  int gap_pct = 0;
  int out_ready_mode = 0;       // 0 always, 1 random, 2 held low
  int out_ready_pct = 100;

  // L1 KNOBS AND STATE
  int l1_mode = 0;              // 0 fixed, 1 random out of order, 2 batches back to back
  int l1_latency = 20;
  int l1_latency_min = 4;
  int l1_latency_max = 40;
  int l1_batch_wait = 24;
  int l1_ready_pct = 100;
  int l1_node_latency [int];
  bit forbidden_node [int];
  int node_owner [int];
  int l1_outstanding = 0;
  int l1_requests = 0;
  int l1_fills = 0;
  int fills_since_reset = 0;
  bit inject_in_reset = 1;      // +inject=0 keeps stale fills and leaf responses out of a reset
  bit l1_inject_in_reset = 0;
  bit l1_tag_noise = 0;         // fills carry noise in the node word's tag field, which the fill path overwrites

  // TRIANGLE KNOBS AND STATE
  int tri_mode = 0;             // 0 fixed, 1 random
  int tri_latency = 8;
  int tri_latency_min = 1;
  int tri_latency_max = 30;
  int credit_delay = 0;
  int credit_delay_max = 0;
  bit credit_hold = 0;
  bit tri_inject_in_reset = 0;
  int extra_credit_pct = 0;
  int tri_outstanding = 0;
  int tri_requests = 0;
  int tri_unique_matches = 0;     // leaf requests that matched exactly one ray in flight
  int tri_credits = TRI_CREDITS;  // credits held by the block, as the bench counts them

  // FILL-TO-REQUEST PROBE
  int probe_root = -1;
  longint probe_fill_cycle = -1;
  longint probe_request_cycle = -1;

  // NODE TRAFFIC LOG
  bit l1_log_on = 0;
  longint l1_log_requests [$];
  longint l1_log_fills [$];
  int l1_log_tiles [$];

  // RANDOM NUMBERS
  // One generator per model, so that the order in which models run in a cycle does not matter.
  localparam int RNG_SCHED = 0;
  localparam int RNG_L1 = 1;
  localparam int RNG_TRI = 2;
  localparam int RNG_TEST = 3;
  logic [31:0] rng_state [0:3] = '{32'h1234_5678, 32'h9abc_def1, 32'h2468_ace1, 32'h1357_9bdf};

  function automatic void seed_all(int seed);
    for (int i = 0; i < 4; i++) begin
      rng_state[i] = 32'h9e37_79b9 * (seed + 1) + 32'h7f4a_7c15 * (i + 1);
      if (rng_state[i] == 0)
        rng_state[i] = 1;
    end
  endfunction

  function automatic int unsigned rnd(int stream);
    logic [31:0] x;
    x = rng_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng_state[stream] = x;
    return x;
  endfunction

  function automatic int rnd_range(int stream, int low, int high);
    if (high <= low)
      return low;
    return low + int'(rnd(stream) % (high - low + 1));
  endfunction

  function automatic bit rnd_pct(int stream, int pct);
    return int'(rnd(stream) % 100) < pct;
  endfunction

  // REPORTING
  function automatic void fail(string text);
    errors++;
    if (errors <= MESSAGE_LIMIT)
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endfunction

  function automatic void progress();
    last_progress = cycle;
  endfunction

  // FP32 AND DOUBLE
  function automatic real f32_to_real(logic [31:0] f);
    logic [63:0] d;
    logic [23:0] m;
    int k;
    if (f[30:23] == 8'hff)
      d = {f[31], 11'h7ff, (f[22:0] != 0) ? 52'h8_0000_0000_0000 : 52'h0};
    else if (f[30:23] == 0) begin
      if (f[22:0] == 0)
        d = {f[31], 63'h0};
      else begin
        m = {1'b0, f[22:0]};
        k = 0;
        while (m[23] == 0) begin
          m = m << 1;
          k++;
        end
        d = {f[31], 11'(1023 - 126 - k), m[22:0], 29'h0};
      end
    end else
      d = {f[31], 11'(int'(f[30:23]) + 896), f[22:0], 29'h0};
    return $bitstoreal(d);
  endfunction

  // Round to nearest, ties to even, with FP32 subnormals and overflow to infinity.
  function automatic logic [31:0] real_to_f32(real r);
    logic [63:0] b;
    logic [63:0] sig;
    logic [63:0] q;
    logic [63:0] rem;
    logic [63:0] half;
    int e;
    int shift;
    int field;
    b = $realtobits(r);
    if (b[62:52] == 11'h7ff)
      return {b[63], 8'hff, (b[51:0] != 0) ? 23'h40_0000 : 23'h0};
    if (b[62:52] == 0)
      return {b[63], 31'h0};
    e = int'(b[62:52]) - 1023;
    if (e > 127)
      return {b[63], 8'hff, 23'h0};
    sig = {11'h0, 1'b1, b[51:0]};
    if (e >= -126) begin
      shift = 29;
      field = e + 127;
    end else begin
      shift = 29 + (-126 - e);
      field = 0;
    end
    if (shift > 60)
      return {b[63], 31'h0};
    q = sig >> shift;
    rem = sig & ((64'h1 << shift) - 1);
    half = 64'h1 << (shift - 1);
    if (rem > half || (rem == half && q[0]))
      q = q + 1;
    if (field == 0)
      return {b[63], q[30:0]};
    if (q[24]) begin
      q = q >> 1;
      field++;
    end
    if (field >= 255)
      return {b[63], 8'hff, 23'h0};
    return {b[63], 8'(field), q[22:0]};
  endfunction

  // SUBNORMAL INPUTS
  function automatic bit is_subnormal(logic [31:0] f);
    return f[30:23] == 0 && f[22:0] != 0;
  endfunction

  function automatic logic [31:0] flushed(logic [31:0] f);
    return (f[30:23] == 0) ? {f[31], 31'h0} : f;
  endfunction

  function automatic real flushed_real(logic [31:0] f);
    return f32_to_real(flushed(f));
  endfunction

  // The block may pass a subnormal input on as dispatched or as the zero of its sign.
  function automatic bit passed_on(logic [31:0] seen, logic [31:0] given);
    return seen == given || (is_subnormal(given) && seen == flushed(given));
  endfunction

  // A t-max that the block reports in force never lies above the ray's own.
  function automatic bit within_tmax(logic [31:0] seen, logic [31:0] given);
    return passed_on(seen, given) || f32_to_real(seen) <= flushed_real(given);
  endfunction

  function automatic bit check_conversion(logic [31:0] f, logic [63:0] d);
    bit ok;
    ok = 1;
    if ($realtobits(f32_to_real(f)) != d) begin
      fail($sformatf("FP32 %h converts to double %h, expected %h", f, $realtobits(f32_to_real(f)), d));
      ok = 0;
    end
    if (real_to_f32($bitstoreal(d)) != f) begin
      fail($sformatf("double %h rounds to FP32 %h, expected %h", d, real_to_f32($bitstoreal(d)), f));
      ok = 0;
    end
    return ok;
  endfunction

  function automatic bit check_rounding(logic [63:0] d, logic [31:0] f);
    if (real_to_f32($bitstoreal(d)) != f) begin
      fail($sformatf("double %h rounds to FP32 %h, expected %h", d, real_to_f32($bitstoreal(d)), f));
      return 0;
    end
    return 1;
  endfunction

  // Known values for the conversions, run at the start of every run.
  function automatic void self_test_conversions();
    int passed;
    passed = 0;
    passed += check_conversion(32'h3f80_0000, 64'h3ff0_0000_0000_0000);
    passed += check_conversion(32'hc020_0000, 64'hc004_0000_0000_0000);
    passed += check_conversion(32'h3dcc_cccd, 64'h3fb9_9999_a000_0000);
    passed += check_conversion(32'h0000_0001, 64'h36a0_0000_0000_0000);
    passed += check_conversion(32'h8040_0000, 64'hb800_0000_0000_0000);
    passed += check_conversion(32'h007f_ffff, 64'h380f_ffff_c000_0000);
    passed += check_conversion(32'h0080_0000, 64'h3810_0000_0000_0000);
    passed += check_conversion(32'h7f7f_ffff, 64'h47ef_ffff_e000_0000);
    passed += check_conversion(32'h7f80_0000, 64'h7ff0_0000_0000_0000);
    passed += check_conversion(32'hff80_0000, 64'hfff0_0000_0000_0000);
    passed += check_conversion(32'h8000_0000, 64'h8000_0000_0000_0000);
    passed += check_conversion(32'h0000_0000, 64'h0000_0000_0000_0000);
    passed += check_rounding(64'h3fb9_9999_9999_999a, 32'h3dcc_cccd);      // 0.1
    passed += check_rounding(64'h3ff0_0000_1000_0000, 32'h3f80_0000);      // 1 + 2^-24, tie to even
    passed += check_rounding(64'h3ff0_0000_3000_0000, 32'h3f80_0002);      // 1 + 3 x 2^-24, tie to even
    passed += check_rounding(64'h3ff0_0000_1000_0001, 32'h3f80_0001);      // just above the tie
    passed += check_rounding(64'h3690_0000_0000_0000, 32'h0000_0000);      // 2^-150, tie to zero
    passed += check_rounding(64'h3698_0000_0000_0000, 32'h0000_0001);      // 1.5 x 2^-150
    passed += check_rounding(64'h36a8_0000_0000_0000, 32'h0000_0002);      // 3 x 2^-150, tie to even
    passed += check_rounding(64'h380f_ffff_f000_0000, 32'h0080_0000);      // carries into the normal range
    passed += check_rounding(64'h47ef_ffff_f000_0000, 32'h7f80_0000);      // ties up to infinity
    passed += check_rounding(64'h47ef_ffff_efff_ffff, 32'h7f7f_ffff);
    passed += check_rounding(64'h4800_0000_0000_0000, 32'h7f80_0000);      // 2^128
    passed += check_rounding(64'h0000_0000_0000_0001, 32'h0000_0000);      // double subnormal
    passed += check_rounding(64'hc05e_dd2f_1a9f_be77, 32'hc2f6_e979);      // -123.456
    if (passed != 25)
      fail($sformatf("FP32 conversion self-test: %0d of 25 values correct", passed));
  endfunction

  // TRIANGLE TEST
  // The operation order is the reference's, so results match bit for bit in IEEE double.
  function automatic bit tri_intersect(int index, logic [95:0] org, logic [95:0] dir, real tmin, real tmax,
                                       logic [7:0] flags, logic [1:0] cull, output real t);
    real v0x, v0y, v0z, v1x, v1y, v1z, v2x, v2y, v2z;
    real ox, oy, oz, dx, dy, dz;
    real e1x, e1y, e1z, e2x, e2y, e2z;
    real px, py, pz, det, inv;
    real sx, sy, sz, qx, qy, qz, u, v;
    logic [383:0] triangle;
    triangle = tri_mem[index];
    t = 0.0;
    v0x = f32_to_real(triangle[31:0]);
    v0y = f32_to_real(triangle[63:32]);
    v0z = f32_to_real(triangle[95:64]);
    v1x = f32_to_real(triangle[127:96]);
    v1y = f32_to_real(triangle[159:128]);
    v1z = f32_to_real(triangle[191:160]);
    v2x = f32_to_real(triangle[223:192]);
    v2y = f32_to_real(triangle[255:224]);
    v2z = f32_to_real(triangle[287:256]);
    ox = f32_to_real(org[31:0]);
    oy = f32_to_real(org[63:32]);
    oz = f32_to_real(org[95:64]);
    dx = f32_to_real(dir[31:0]);
    dy = f32_to_real(dir[63:32]);
    dz = f32_to_real(dir[95:64]);

    e1x = v1x - v0x;
    e1y = v1y - v0y;
    e1z = v1z - v0z;
    e2x = v2x - v0x;
    e2y = v2y - v0y;
    e2z = v2z - v0z;
    px = dy * e2z - dz * e2y;
    py = dz * e2x - dx * e2z;
    pz = dx * e2y - dy * e2x;
    det = (e1x * px + e1y * py) + e1z * pz;
    if (det == 0.0)
      return 0;
    if (det < 0.0 && (flags[1] || cull[0]))
      return 0;
    if (det > 0.0 && (flags[2] || cull[1]))
      return 0;

    inv = 1.0 / det;
    sx = ox - v0x;
    sy = oy - v0y;
    sz = oz - v0z;
    u = ((sx * px + sy * py) + sz * pz) * inv;
    if (u < 0.0 || u > 1.0)
      return 0;
    qx = sy * e1z - sz * e1y;
    qy = sz * e1x - sx * e1z;
    qz = sx * e1y - sy * e1x;
    v = ((dx * qx + dy * qy) + dz * qz) * inv;
    if (v < 0.0 || u + v > 1.0)
      return 0;
    t = ((e2x * qx + e2y * qy) + e2z * qz) * inv;
    return (tmin <= t && t <= tmax);
  endfunction

  typedef struct packed {
    logic hit;
    logic opaque;
    logic [31:0] distance;
    logic [31:0] prim;
  } leaf_answer_t;

  // Closest hit in one leaf: smallest t in double, the lower triangle index on a tie. A subnormal t-min or
  // t-max counts as the zero of its sign, so that either form the block may send gives one answer.
  function automatic leaf_answer_t leaf_test(logic [29:0] leaf, logic [95:0] org, logic [95:0] dir,
                                             logic [31:0] tmin, logic [31:0] tmax, logic [7:0] flags,
                                             logic [1:0] cull);
    leaf_answer_t answer;
    int first;
    int count;
    real t;
    real best;
    answer = '0;
    first = int'(leaf[29:4]);
    count = int'(leaf[3:0]) + 1;
    best = 0.0;
    for (int i = first; i < first + count && i < MEM_WORDS; i++) begin
      if (tri_intersect(i, org, dir, flushed_real(tmin), flushed_real(tmax), flags, cull, t)) begin
        if (!answer.hit || t < best) begin
          best = t;
          answer.hit = 1;
          answer.opaque = tri_mem[i][320];
          answer.distance = real_to_f32(t);
          answer.prim = tri_mem[i][319:288];
        end
      end
    end
    return answer;
  endfunction

  // Brute force over every triangle: smallest FP32-rounded t, first primitive that reaches it.
  function automatic logic [127:0] brute_force(ray_fields_t f, logic [1:0] cull, int node_tests);
    logic [127:0] result;
    real t;
    real best;
    logic [31:0] rounded;
    bit found;
    found = 0;
    best = 0.0;
    result = '0;
    for (int i = 0; i < tri_count; i++) begin
      if (tri_intersect(i, f.org, f.dir, flushed_real(f.tmin), flushed_real(f.tmax), f.flags, cull, t)) begin
        rounded = real_to_f32(t);
        if (!found || f32_to_real(rounded) < best) begin
          found = 1;
          best = f32_to_real(rounded);
          result[63:32] = rounded;
          result[95:64] = tri_mem[i][319:288];
        end
      end
    end
    result[31:0] = f.tag;
    result[96] = found;
    if (!found)
      result[63:32] = f.tmax;
    result[127:112] = 16'(node_tests);
    return result;
  endfunction

  // True hit of one primitive on a ray, at exactly the given FP32 distance, within the ray's range.
  function automatic bit true_hit(logic [31:0] prim, ray_fields_t f, logic [1:0] cull, logic [31:0] distance,
                                  bit need_opaque);
    real t;
    if (!prim_first.exists(prim))
      return 0;
    for (int i = prim_first[prim]; i < tri_count; i++) begin
      if (tri_mem[i][319:288] == prim && (!need_opaque || tri_mem[i][320])) begin
        if (tri_intersect(i, f.org, f.dir, flushed_real(f.tmin), flushed_real(f.tmax), f.flags, cull, t))
          if (real_to_f32(t) == distance)
            return 1;
      end
      if (!prim_shared.exists(prim))
        break;
    end
    return 0;
  endfunction

  // REACHABLE LEAVES
  // Every leaf that a ray or its continuations send lies in the set that the box test admits under the
  // ray's own t-min and t-max. A family without a hit changes no t-max, so it sends the whole set.
  function automatic int leaf_set_size(int case_index);
    return int'(leaf_mem[case_index + 1]) - int'(leaf_mem[case_index]);
  endfunction

  function automatic bit leaf_reachable(int case_index, logic [29:0] leaf);
    int low;
    int high;
    int middle;
    low = int'(leaf_mem[case_index]);
    high = int'(leaf_mem[case_index + 1]) - 1;
    while (low <= high) begin
      middle = (low + high) / 2;
      if (leaf_mem[middle][29:0] == leaf)
        return 1;
      if (leaf_mem[middle][29:0] < leaf)
        low = middle + 1;
      else
        high = middle - 1;
    end
    return 0;
  endfunction

  function automatic void note_family_leaf(int family, logic [29:0] leaf);
    longint key;
    key = (longint'(family) << 32) | longint'(leaf);
    if (family_leaf.exists(key))
      return;
    family_leaf[key] = 1;
    if (family_leaf_count.exists(family))
      family_leaf_count[family]++;
    else
      family_leaf_count[family] = 1;
  endfunction

  // HIT RECORD
  // A response is taken when its distance is below the t-max in force, or equal to it while the ray has no
  // hit, compared as real numbers. The block applies each response in the cycle it arrives, so its record
  // follows from the responses in the order the bench sent them. The record starts from the dispatched
  // t-max with a subnormal taken as the zero of its sign; a hit distance is kept as given.
  function automatic void apply_response(int id, logic [79:0] answer);
    if (!answer[8] || rays[id].record_ended)
      return;
    if (f32_to_real(answer[41:10]) < f32_to_real(rays[id].record_tmax) ||
        (f32_to_real(answer[41:10]) == f32_to_real(rays[id].record_tmax) && !rays[id].record_hit)) begin
      rays[id].record_hit = 1;
      rays[id].record_tmax = answer[41:10];
      rays[id].record_prim = answer[73:42];
      rays[id].record_ended = answer[9] && rays[id].any_hit;
    end
  endfunction

  // CASE LOADING
  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  function automatic void clear_case();
    for (int i = 0; i < MEM_WORDS; i++) begin
      node_mem[i] = '0;
      tri_mem[i] = '0;
      ray_mem[i] = '0;
      expect_mem[i] = '0;
      leaf_mem[i] = '0;
      walk_mem[i] = '0;
      node_known[i] = 0;
    end
    walk_on = 0;
    walk_owner.delete();
    walk_seen.delete();
    leaf_known.delete();
    prim_first.delete();
    prim_shared.delete();
    ray_count = 0;
    node_count = 0;
    tri_count = 0;
    bvh_depth = 0;
  endfunction

  // Marks every internal child and leaf that the node words name, and indexes the primitives.
  function automatic void index_case();
    logic [31:0] child;
    for (int i = 0; i < MEM_WORDS; i++) begin
      for (int c = 0; c < 4; c++) begin
        child = node_mem[i][320 + 32 * c +: 32];
        if (child[31:30] == CHILD_INTERNAL)
          node_known[int'(child[23:0]) % MEM_WORDS] = 1;
        else if (child[31:30] == CHILD_LEAF)
          leaf_known[child[29:0]] = 1;
      end
    end
    for (int i = 0; i < tri_count; i++) begin
      if (prim_first.exists(tri_mem[i][319:288]))
        prim_shared[tri_mem[i][319:288]] = 1;
      else
        prim_first[tri_mem[i][319:288]] = i;
    end
  endfunction

  // NODE WALKS
  // In a case with walks.hex every node belongs to one ray, and each request misses a cold node buffer, so the
  // L1 sees each ray's node requests in the order of its walk. The order follows from the box test's hit mask
  // and its sort by entry distance, which the final results do not show.
  function automatic void index_walks();
    int waiting [$];
    int index;
    logic [31:0] child;
    walk_owner.delete();
    walk_seen.delete();
    for (int r = 0; r < ray_count; r++) begin
      waiting.push_back(int'(ray_mem[r][255:232]));
      while (waiting.size() > 0) begin
        index = waiting.pop_front() % MEM_WORDS;
        if (walk_owner.exists(index)) begin
          if (walk_owner[index] != r)
            fail($sformatf("walks: node %0d lies under the roots of case rays %0d and %0d", index,
                           walk_owner[index], r));
          continue;
        end
        walk_owner[index] = r;
        for (int c = 0; c < 4; c++) begin
          child = node_mem[index][320 + 32 * c +: 32];
          if (child[31:30] == CHILD_INTERNAL)
            waiting.push_back(int'(child[23:0]));
        end
      end
    end
  endfunction

  function automatic void check_walk_request(int index, logic [31:0] tag);
    int r;
    int position;
    int first;
    if (!walk_owner.exists(index)) begin
      fail($sformatf("node request for node %0d (tag %h), which lies under no ray's root", index, tag));
      return;
    end
    r = walk_owner[index];
    position = walk_seen.exists(r) ? walk_seen[r] : 0;
    first = int'(walk_mem[r]);
    walk_seen[r] = position + 1;
    walk_checks++;
    if (first + position >= int'(walk_mem[r + 1]))
      fail($sformatf("case ray %0d requested node %0d (tag %h) after the %0d nodes of its walk", r, index, tag,
                     position));
    else if (int'(walk_mem[first + position]) != index)
      fail($sformatf("case ray %0d requested node %0d (tag %h) as node %0d of its walk, where the box test gives %0d",
                     r, index, tag, position, walk_mem[first + position]));
  endfunction

  function automatic void finish_walks();
    int seen;
    int complete;
    complete = 0;
    for (int r = 0; r < ray_count; r++) begin
      seen = walk_seen.exists(r) ? walk_seen[r] : 0;
      if (seen < int'(walk_mem[r + 1]) - int'(walk_mem[r]))
        fail($sformatf("case ray %0d requested %0d of the %0d nodes of its walk", r, seen,
                       int'(walk_mem[r + 1]) - int'(walk_mem[r])));
      else
        complete++;
    end
    $display("walks: %0d node requests in walk order, %0d of %0d walks complete", walk_checks, complete, ray_count);
  endfunction

  // The bench's brute force and the reference model must agree on every ray whose model walk was
  // not ended by an any-hit (expected result bit 97).
  function automatic void cross_check_expect(string name);
    ray_fields_t f;
    logic [127:0] own;
    logic [127:0] model;
    int checked;
    checked = 0;
    for (int r = 0; r < ray_count; r++) begin
      model = expect_mem[r];
      if (model[97])
        continue;
      f = ray_fields(ray_mem[r][255:0], ray_mem[r][511:256]);
      own = brute_force(f, 2'd0, 0);
      checked++;
      if (own[96] != model[96] || own[63:32] != model[63:32] ||
          (own[96] && own[95:64] != model[95:64] && !true_hit(model[95:64], f, 2'd0, model[63:32], 0)))
        fail({$sformatf("case %s ray %0d: the bench's brute force gives hit %0d at %h (primitive %h), ", name, r,
                        own[96], own[63:32], own[95:64]),
              $sformatf("expect.hex hit %0d at %h (primitive %h)", model[96], model[63:32], model[95:64])});
    end
    $display("case %s: %0d expected results agree with the bench's brute force", name, checked);
  endfunction

  // DECODING
  function automatic ray_fields_t ray_fields(logic [255:0] first, logic [255:0] second);
    ray_fields_t f;
    f.org = first[103:8];
    f.dir = first[199:104];
    f.tmin = first[231:200];
    f.root = first[255:232];
    f.flags = second[15:8];
    f.tmax = second[47:16];
    f.tag = second[79:48];
    return f;
  endfunction

  function automatic logic [255:0] first_beat(ray_fields_t f);
    logic [255:0] beat;
    beat = '0;
    beat[1:0] = 2'd0;
    beat[103:8] = f.org;
    beat[199:104] = f.dir;
    beat[231:200] = f.tmin;
    beat[255:232] = f.root;
    return beat;
  endfunction

  function automatic logic [255:0] second_beat(ray_fields_t f);
    logic [255:0] beat;
    beat = '0;
    beat[1:0] = 2'd1;
    beat[15:8] = f.flags;
    beat[47:16] = f.tmax;
    beat[79:48] = f.tag;
    return beat;
  endfunction

  function automatic logic [255:0] config_beat(logic [41:0] base, logic [1:0] cull, logic [1:0] policy);
    logic [255:0] beat;
    beat = '0;
    beat[1:0] = 2'd2;
    beat[49:8] = base;
    beat[51:50] = cull;
    beat[53:52] = policy;
    return beat;
  endfunction

  function automatic bit effective_any_hit(logic [7:0] flags, logic [1:0] policy);
    return policy == 2'd1 || ((policy == 2'd0 || policy == 2'd3) && flags[0]);
  endfunction

  function automatic bit real_le(logic [31:0] a, logic [31:0] b);
    return f32_to_real(a) <= f32_to_real(b);
  endfunction

  function automatic string ray_text(int id);
    return $sformatf("ray record %0d (tag %h, case ray %0d, root %0d)", id, rays[id].f.tag, rays[id].case_index,
                     rays[id].f.root);
  endfunction

  // RECORDS
  function automatic int new_record(ray_fields_t f, int family, int case_index);
    int id;
    id = ray_records;
    if (id >= MAX_RAYS) begin
      fail("bench ray table full");
      return 0;
    end
    ray_records++;
    rays[id].f = f;
    rays[id].family = (family < 0) ? id : family;
    rays[id].case_index = case_index;
    rays[id].epoch = epoch;
    rays[id].any_hit = 0;
    rays[id].cull = '0;
    rays[id].base = '0;
    rays[id].dispatched = 0;
    rays[id].done = 0;
    rays[id].continuations = 0;
    rays[id].tri_latency = -1;
    rays[id].dispatch_cycle = -1;
    rays[id].first_hit_cycle = -1;
    rays[id].child_request_cycle = -1;
    rays[id].model_expected = '0;
    rays[id].tile = -1;
    rays[id].slot = -1;
    rays[id].previous = -1;
    rays[id].open_before = -1;
    rays[id].order_unknown = 0;
    rays[id].record_hit = 0;
    rays[id].record_tmax = flushed(f.tmax);
    rays[id].result_data = '0;
    rays[id].result_cycle = -1;
    rays[id].last_answer_cycle = -1;
    rays[id].record_prim = '0;
    rays[id].record_ended = 0;
    rays[id].open_rays = 0;
    rays[id].best_hit = 0;
    rays[id].best_dist = '0;
    rays[id].best_prim = '0;
    rays[id].any_ended = 0;
    rays[id].family_done = 0;
    rays[id].expect_valid = 0;
    rays[id].expect_own = 0;
    rays[id].expected = '0;
    if (tag_map.exists(f.tag))
      fail($sformatf("bench reuses tag %h", f.tag));
    tag_map[f.tag] = id;
    rays[rays[id].family].open_rays++;
    if (family < 0)
      families_pending++;
    return id;
  endfunction

  function automatic int rays_open();
    return inflight.num();
  endfunction

  function automatic bit root_in_flight(int index);
    foreach (inflight[i])
      if (int'(rays[i].f.root) == index && rays[i].dispatch_cycle < cycle)
        return 1;
    return 0;
  endfunction

  // A ray taken in this cycle cannot have caused a request seen in this cycle.
  function automatic bit no_ray_before_now();
    foreach (inflight[i])
      if (rays[i].dispatch_cycle < cycle)
        return 0;
    return 1;
  endfunction

  // QUEUEING
  function automatic void queue_ray(int id, int gap);
    item_t item;
    item.beat0 = first_beat(rays[id].f);
    item.beat1 = second_beat(rays[id].f);
    item.beats = 2;
    item.ray = id;
    item.gap = gap;
    item.is_config = 0;
    send_queue.push_back(item);
  endfunction

  function automatic void queue_beat(logic [255:0] beat, int gap);
    item_t item;
    item.beat0 = beat;
    item.beat1 = '0;
    item.beats = 1;
    item.ray = -1;
    item.gap = gap;
    item.is_config = (beat[1:0] == 2'd2);
    send_queue.push_back(item);
  endfunction

  function automatic void queue_config(logic [41:0] base, logic [1:0] cull, logic [1:0] policy, int gap);
    queue_beat(config_beat(base, cull, policy), gap);
  endfunction

  // Makes the record of case ray r with the given tag, expecting expect.hex unless asked to compute.
  function automatic int case_ray(int r, logic [31:0] tag, bit own_expect);
    ray_fields_t f;
    int id;
    f = ray_fields(ray_mem[r][255:0], ray_mem[r][511:256]);
    if (expect_mem[r][31:0] != f.tag)
      fail($sformatf("case ray %0d has tag %h but its expected result has tag %h", r, f.tag, expect_mem[r][31:0]));
    f.tag = tag;
    id = new_record(f, -1, r);
    rays[id].expect_valid = 1;
    rays[id].expect_own = own_expect;
    rays[id].expected = expect_mem[r];
    rays[id].expected[31:0] = tag;
    rays[id].model_expected = expect_mem[r];
    return id;
  endfunction

  // A reset drops every ray in flight, every queued beat and every outstanding request.
  function automatic void bench_reset();
    foreach (tag_map[tag])
      if (!rays[tag_map[tag]].done)
        dead_tags[tag] = 1;
    inflight.delete();
    families_pending = 0;
    send_queue.delete();
    continuation_queue.delete();
    has_item = 0;
    beat_index = 0;
    gap_left = 0;
    last_dispatched = -1;
    cfg_base = '0;
    cfg_cull = '0;
    cfg_policy = '0;
    cfg_pending = 0;
    root_check_armed = 0;
    root_check_ray = -1;
    l1_outstanding = 0;
    tri_outstanding = 0;
    tri_credits = TRI_CREDITS;
    epoch++;
  endfunction

endpackage
