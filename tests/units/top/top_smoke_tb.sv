// Smoke test of rtu_top with behavioural tiles, L1, triangle unit and scheduler.
module top_smoke_tb;
  import rtu_pkg::*;
  import top_smoke_pkg::*;

  localparam int RAYS = 120;
  localparam int SECOND_BASE_AT = 60;  // rays sent before the second configuration beat
  localparam logic [41:0] BASE_A = 42'h123_4567_8000;
  localparam logic [41:0] BASE_B = 42'h0AB_CDFF_FC00;  // trees from node 1024 on carry into bit 24

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic sched_in_valid = 1'b0;
  logic sched_in_ready;
  logic [255:0] sched_in_data = '0;
  logic sched_out_valid;
  logic sched_out_ready = 1'b0;
  logic [127:0] sched_out_data;
  logic l1_req_valid;
  logic l1_req_ready = 1'b0;
  logic [41:0] l1_req_addr;
  logic [31:0] l1_req_tag;
  logic l1_fill_valid = 1'b0;
  logic [31:0] l1_fill_tag = '0;
  logic [511:0] l1_fill_data = '0;
  logic tri_req_valid;
  logic [319:0] tri_req_data;
  logic tri_req_credit = 1'b0;
  logic tri_hit_valid = 1'b0;
  logic [79:0] tri_hit_data = '0;
  logic [15:0] scan_out;

  rtu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .sched_in_valid(sched_in_valid),
    .sched_in_ready(sched_in_ready),
    .sched_in_data(sched_in_data),
    .sched_out_valid(sched_out_valid),
    .sched_out_ready(sched_out_ready),
    .sched_out_data(sched_out_data),
    .l1_req_valid(l1_req_valid),
    .l1_req_ready(l1_req_ready),
    .l1_req_addr(l1_req_addr),
    .l1_req_tag(l1_req_tag),
    .l1_fill_valid(l1_fill_valid),
    .l1_fill_tag(l1_fill_tag),
    .l1_fill_data(l1_fill_data),
    .tri_req_valid(tri_req_valid),
    .tri_req_data(tri_req_data),
    .tri_req_credit(tri_req_credit),
    .tri_hit_valid(tri_hit_valid),
    .tri_hit_data(tri_hit_data),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  always #500 clk = !clk;

  int errors = 0;
  int cycle = 0;
  logic [41:0] node_base = '0;

  always @(posedge clk) cycle++;

  // L1: random ready, fills returned out of order after a random delay
  typedef struct {
    logic [31:0] tag;
    int due;
  } fill_t;
  fill_t pending_fills [$];
  int l1_requests = 0;
  int outstanding_fills = 0;

  always @(posedge clk) begin
    l1_fill_valid <= 1'b0;
    if (rst_n && l1_req_valid && l1_req_ready) begin
      if (l1_req_addr != node_base + 42'(l1_req_tag[31:8])) begin
        $display("TB: l1_req_addr %h for node %0d, base %h", l1_req_addr, l1_req_tag[31:8], node_base);
        errors++;
      end
      pending_fills.push_back('{l1_req_tag, cycle + 3 + ($urandom % 20)});
      l1_requests++;
      outstanding_fills++;
      if (outstanding_fills > FILL_DEPTH) begin
        $display("TB: more than FILL_DEPTH node requests outstanding");
        errors++;
      end
    end
    l1_req_ready <= ($urandom % 4) != 0;
    for (int i = 0; i < pending_fills.size(); i++) begin
      if (pending_fills[i].due <= cycle && ($urandom % 2) == 0) begin
        l1_fill_valid <= 1'b1;
        l1_fill_tag <= pending_fills[i].tag;
        l1_fill_data <= node_word(pending_fills[i].tag[31:8]);
        pending_fills.delete(i);
        outstanding_fills--;
        break;
      end
    end
  end

  // TRIANGLE UNIT: credit back after two cycles, response after a random delay
  typedef struct {
    logic [79:0] data;
    int due;
  } hit_t;
  hit_t pending_hits [$];
  int credit_due [$];
  int leaf_requests = 0;
  int credits_out = 0;  // requests whose credit has not come back

  always @(posedge clk) begin
    tri_hit_valid <= 1'b0;
    tri_req_credit <= 1'b0;
    if (rst_n && tri_req_valid) begin
      logic [29:0] leaf;
      logic [31:0] ray_tag;
      leaf = tri_req_data[285:256];
      ray_tag = tri_req_data[31:0];  // the scheduler puts the tag in origin x
      if (tri_req_data[191:96] != {3{32'h3F80_0000}} || tri_req_data[223:192] != 32'd0 || tri_req_data[319:306] != '0) begin
        $display("TB: tri_req ray record wrong for tag %0d", ray_tag);
        errors++;
      end
      pending_hits.push_back('{{6'd0, 32'(leaf),
                                leaf_distance(leaf, ray_tag), 1'b0, leaf_hit(leaf, ray_tag), tri_req_data[295:288]},
                               cycle + 2 + ($urandom % 12)});
      credit_due.push_back(cycle + 2);
      leaf_requests++;
      credits_out++;
      if (credits_out > TRI_CREDITS) begin
        $display("TB: leaf request sent without a credit");
        errors++;
      end
    end
    if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      tri_req_credit <= 1'b1;
      credits_out--;
    end
    for (int i = 0; i < pending_hits.size(); i++) begin
      if (pending_hits[i].due <= cycle) begin
        tri_hit_valid <= 1'b1;
        tri_hit_data <= pending_hits[i].data;
        pending_hits.delete(i);
        break;
      end
    end
  end

  // RESULTS
  int results = 0;
  logic returned [RAYS];

  always @(posedge clk) begin
    sched_out_ready <= ($urandom % 3) != 0;
    if (rst_n && sched_out_valid && sched_out_ready) begin
      logic [31:0] ray_tag;
      logic [64:0] expected;
      ray_tag = sched_out_data[31:0];
      expected = expected_result(ray_tag);
      if (ray_tag >= RAYS || returned[ray_tag]) begin
        $display("TB: unexpected result tag %0d", ray_tag);
        errors++;
      end else begin
        returned[ray_tag] = 1'b1;
      end
      if (sched_out_data[96] != expected[64] || sched_out_data[63:32] != expected[63:32]
          || sched_out_data[95:64] != expected[31:0] || sched_out_data[127:97] != '0) begin
        $display("TB: ray %0d result %h, expected hit %b distance %h primitive %0d", ray_tag, sched_out_data,
                 expected[64], expected[63:32], expected[31:0]);
        errors++;
      end
      results++;
    end
  end

  // SCHEDULER
  // Driven and sampled on the falling edge, so the beat moves at the next rising edge.
  task automatic send_beat(input logic [255:0] beat);
    @(negedge clk);
    sched_in_valid = 1'b1;
    sched_in_data = beat;
    while (!sched_in_ready) @(negedge clk);
    @(negedge clk);
    sched_in_valid = 1'b0;
  endtask

  task automatic send_config(input logic [41:0] base);
    send_beat({202'd0, 2'd0, 2'd0, base, 6'd0, 2'd2});
    // The beat waits in the port register, with ready low, until the block has drained.
    while (!sched_in_ready) @(negedge clk);
    node_base = base;
  endtask

  task automatic send_ray(input int ray_tag);
    logic [23:0] root;
    root = 24'(TREE_STRIDE * (ray_tag % TREES));
    send_beat({root, 32'd0, {3{32'h3F80_0000}}, 64'd0, 32'(ray_tag), 6'd0, 2'd0});
    send_beat({176'd0, 32'(ray_tag), FAR, 8'd0, 6'd0, 2'd1});
  endtask

  int start_cycle;

  initial begin
    for (int r = 0; r < RAYS; r++) returned[r] = 1'b0;
    repeat (5) @(negedge clk);
    // Counted in rising edges, from the one that first samples rst_n high to the first one at
    // which a beat could move.
    rst_n = 1'b1;
    start_cycle = 1;
    @(negedge clk);
    while (!sched_in_ready) begin
      start_cycle++;
      @(negedge clk);
    end
    if (start_cycle != RESET_CYCLES) begin
      $display("TB: sched_in_ready rose %0d cycles after rst_n, expected %0d", start_cycle, RESET_CYCLES);
      errors++;
    end
    send_config(BASE_A);

    // A lone first beat and a stray second beat are dropped.
    send_beat({24'd5, 224'd0, 6'd0, 2'd0});
    send_beat({248'd0, 6'd0, 2'd3});
    send_beat({176'd0, 32'd999, FAR, 8'd0, 6'd0, 2'd1});

    for (int r = 0; r < SECOND_BASE_AT; r++) send_ray(r);
    send_config(BASE_B);
    if (results != SECOND_BASE_AT) begin
      $display("TB: configuration taken with %0d of %0d results back", results, SECOND_BASE_AT);
      errors++;
    end
    for (int r = SECOND_BASE_AT; r < RAYS; r++) send_ray(r);

    fork
      begin
        while (results < RAYS) @(posedge clk);
      end
      begin
        repeat (200000) @(posedge clk);
        $display("TB: time-out with %0d of %0d results", results, RAYS);
        errors++;
      end
    join_any
    disable fork;

    // IDLE: every tile clock stops once the block has drained
    repeat (20) @(posedge clk);
    begin
      int edges [TILES];
      int tile_errors;
      int node_words;
      edges[0] = dut.g_tile[0].u_tile.clock_edges;
      edges[1] = dut.g_tile[1].u_tile.clock_edges;
      edges[2] = dut.g_tile[2].u_tile.clock_edges;
      edges[3] = dut.g_tile[3].u_tile.clock_edges;
      edges[4] = dut.g_tile[4].u_tile.clock_edges;
      edges[5] = dut.g_tile[5].u_tile.clock_edges;
      edges[6] = dut.g_tile[6].u_tile.clock_edges;
      edges[7] = dut.g_tile[7].u_tile.clock_edges;
      edges[8] = dut.g_tile[8].u_tile.clock_edges;
      edges[9] = dut.g_tile[9].u_tile.clock_edges;
      edges[10] = dut.g_tile[10].u_tile.clock_edges;
      edges[11] = dut.g_tile[11].u_tile.clock_edges;
      repeat (50) @(posedge clk);
      if (edges[0] != dut.g_tile[0].u_tile.clock_edges || edges[5] != dut.g_tile[5].u_tile.clock_edges
          || edges[6] != dut.g_tile[6].u_tile.clock_edges || edges[11] != dut.g_tile[11].u_tile.clock_edges) begin
        $display("TB: a tile clock still runs after the drain");
        errors++;
      end
      tile_errors = dut.g_tile[0].u_tile.errors + dut.g_tile[1].u_tile.errors + dut.g_tile[2].u_tile.errors
                    + dut.g_tile[3].u_tile.errors + dut.g_tile[4].u_tile.errors + dut.g_tile[5].u_tile.errors
                    + dut.g_tile[6].u_tile.errors + dut.g_tile[7].u_tile.errors + dut.g_tile[8].u_tile.errors
                    + dut.g_tile[9].u_tile.errors + dut.g_tile[10].u_tile.errors + dut.g_tile[11].u_tile.errors;
      node_words = dut.g_tile[0].u_tile.node_words + dut.g_tile[1].u_tile.node_words + dut.g_tile[2].u_tile.node_words
                   + dut.g_tile[3].u_tile.node_words + dut.g_tile[4].u_tile.node_words + dut.g_tile[5].u_tile.node_words
                   + dut.g_tile[6].u_tile.node_words + dut.g_tile[7].u_tile.node_words + dut.g_tile[8].u_tile.node_words
                   + dut.g_tile[9].u_tile.node_words + dut.g_tile[10].u_tile.node_words + dut.g_tile[11].u_tile.node_words;
      errors += tile_errors;
      $display("TB: %0d results, %0d node words, %0d L1 requests, %0d leaf requests, %0d cycles",
               results, node_words, l1_requests, leaf_requests, cycle);
      if (node_words != RAYS * TREE_NODES) begin
        $display("TB: %0d node words, expected %0d", node_words, RAYS * TREE_NODES);
        errors++;
      end
    end
    if (errors == 0) $display("TOP SMOKE PASS");
    else $display("TOP SMOKE FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
