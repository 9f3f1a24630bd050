// Box tester against reference vectors, one node every two to four cycles.
module box_tester_tb;

  localparam int DEPTH = 1 << 18;
  localparam int LATENCY = rtu_pkg::TESTER_LATENCY;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [2:0] in_slot;
  logic in_gen;
  logic [439:0] in_node;
  logic [95:0] in_origin;
  logic [47:0] in_inv_dn;
  logic [47:0] in_inv_up;
  logic [31:0] in_tmin;
  logic [31:0] in_tmax;
  logic out_valid;
  logic [2:0] out_slot;
  logic out_gen;
  logic [3:0] out_hit;
  logic [3:0][1:0] out_type;
  logic [3:0][29:0] out_index;
  logic [3:0][15:0] out_dist;

  rtu_box_tester dut (.*);

  always #5 clk = !clk;

  logic [775:0] vectors [DEPTH];
  logic [31:0] meta [4];
  int count;
  int issued_at [DEPTH];
  int cycle = 0;
  int next_out = 0;
  int failures = 0;
  int hits = 0;
  bit done = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // CHECK
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      logic [775:0] v;
      logic [3:0] expect_hit;
      bit bad;
      v = vectors[next_out];
      expect_hit = v[775:772];
      bad = (cycle - issued_at[next_out]) != LATENCY;
      bad |= out_hit != expect_hit;
      bad |= out_slot != 3'(next_out) || out_gen != next_out[3];
      for (int p = 0; p < 4; p++) begin
        int c;
        logic [31:0] word;
        c = int'(v[764 + 2*p +: 2]);
        word = v[312 + 32*c +: 32];
        bad |= out_type[p] != word[31:30] || out_index[p] != word[29:0];
        if (expect_hit[p]) begin
          bad |= out_dist[p] != v[700 + 16*c +: 16];
        end
      end
      hits += $countones(expect_hit);
      if (bad) begin
        failures++;
        if (failures <= 10) begin
          $display("MISMATCH vector %0d: hit %b expected %b, order expected %h, dist %h expected by child %h, latency %0d",
                   next_out, out_hit, expect_hit, v[771:764], out_dist, v[763:700], cycle - issued_at[next_out]);
        end
      end
      next_out++;
    end else if (rst_n && next_out < count && issued_at[next_out] >= 0 && cycle - issued_at[next_out] > LATENCY) begin
      $display("MISSING output for vector %0d", next_out);
      failures++;
      next_out++;
    end
  end

  // DRIVE
  task automatic scramble();
    in_slot = 3'($urandom);
    in_gen = 1'($urandom);
    for (int i = 0; i < 14; i++) in_node[32*i +: 32] = $urandom;
    in_node[439:432] = 8'($urandom);
    in_origin = {$urandom, $urandom, $urandom};
    in_inv_dn = {16'($urandom), $urandom};
    in_inv_up = {16'($urandom), $urandom};
    in_tmin = $urandom;
    in_tmax = $urandom;
  endtask

  initial begin
    string path;
    string meta_path;
    if (!$value$plusargs("VECTORS=%s", path) || !$value$plusargs("META=%s", meta_path)) begin
      $fatal(1, "FAIL: +VECTORS= and +META= are required");
    end
    meta[0] = 32'hffffffff;
    $readmemh(meta_path, meta);
    count = int'(meta[0]);
    if (count <= 0 || count > DEPTH) begin
      $fatal(1, "FAIL: no vector count in %s", meta_path);
    end
    $readmemh(path, vectors, 0, count - 1);
    for (int i = 0; i < DEPTH; i++) issued_at[i] = -1;
    scramble();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int i = 0; i < count; i++) begin
      int gap;
      logic [775:0] v;
      @(negedge clk);
      v = vectors[i];
      in_valid = 1'b1;
      in_slot = 3'(i);
      in_gen = 1'(i >> 3);
      in_node = v[439:0];
      in_origin = v[535:440];
      in_inv_dn = v[583:536];
      in_inv_up = v[631:584];
      in_tmin = v[663:632];
      in_tmax = v[695:664];
      issued_at[i] = cycle;
      @(negedge clk);
      in_valid = 1'b0;
      scramble();
      gap = ($urandom % 4 == 0) ? int'($urandom % 3) : 0;
      repeat (gap) @(negedge clk);
    end
    repeat (LATENCY + 4) @(negedge clk);
    if (next_out != count) begin
      $display("FAIL: %0d outputs for %0d vectors", next_out, count);
      failures++;
    end
    if (failures != 0) begin
      $fatal(1, "FAIL: box tester, %0d of %0d vectors wrong", failures, count);
    end
    $display("PASS: box tester, %0d vectors, %0d hit children", count, hits);
    $finish;
  end

endmodule
