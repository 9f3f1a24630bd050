// Reciprocal against reference vectors, three components per start.
module reciprocal_tb;

  localparam int DEPTH = 1 << 18;
  localparam int LATENCY = rtu_pkg::RECIPROCAL_LATENCY;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [95:0] in_dir;
  logic out_valid;
  logic [47:0] out_inv_dn;
  logic [47:0] out_inv_up;

  rtu_reciprocal dut (.*);

  always #5 clk = !clk;

  logic [63:0] vectors [DEPTH];
  logic [31:0] meta [4];
  int count;
  int failures = 0;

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
    in_dir = {$urandom, $urandom, $urandom};
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int i = 0; i < count; i += 3) begin
      int waited;
      int index [3];
      for (int a = 0; a < 3; a++) begin
        index[a] = (i + a) % count;
        in_dir[32*a +: 32] = vectors[index[a]][31:0];
      end
      in_valid = 1'b1;
      if (!in_ready) begin
        $display("MISMATCH: not ready for vector %0d", i);
        failures++;
      end
      @(negedge clk);
      in_valid = 1'b0;
      in_dir = {$urandom, $urandom, $urandom};
      waited = 1;
      while (!out_valid) begin
        if (in_ready) begin
          $display("MISMATCH: ready while busy after start of vector %0d", i);
          failures++;
        end
        @(negedge clk);
        waited++;
        if (waited > 40) $fatal(1, "FAIL: no result for vector %0d", i);
      end
      if (waited != LATENCY) begin
        $display("MISMATCH: latency %0d for vector %0d", waited, i);
        failures++;
      end
      for (int a = 0; a < 3; a++) begin
        logic [63:0] v;
        v = vectors[index[a]];
        if (out_inv_dn[16*a +: 16] != v[47:32] || out_inv_up[16*a +: 16] != v[63:48]) begin
          failures++;
          if (failures <= 10) begin
            $display("MISMATCH d %h: down %h up %h, expected %h %h", v[31:0], out_inv_dn[16*a +: 16],
                     out_inv_up[16*a +: 16], v[47:32], v[63:48]);
          end
        end
      end
      repeat ($urandom % 3) @(negedge clk);
    end
    if (failures != 0) begin
      $fatal(1, "FAIL: reciprocal, %0d of %0d components wrong", failures, count);
    end
    $display("PASS: reciprocal, %0d components", count);
    $finish;
  end

endmodule
