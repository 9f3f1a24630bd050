// Orders four children: hits by entry distance, ties to the lower index, then misses by index.
module rtu_child_sort (
  input  logic [3:0] hit,
  input  logic [3:0][15:0] distance_key,
  output logic [3:0][3:0] position_child  // one-hot child index for each sorted position
);

  logic [3:0][16:0] sort_key;
  logic [3:0][3:0] lower_first;    // [i][j] for i < j: child i is placed before child j
  logic [3:0][3:0] ahead;          // [i][j]: child j is placed before child i
  logic [3:0][1:0] rank;

  // Missed children share one key, so that they keep their index order.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      sort_key[i] = hit[i] ? {1'b0, distance_key[i]} : {1'b1, 16'h0000};
    end
  end

  // PAIRWISE ORDER
  always_comb begin
    lower_first = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        lower_first[i][j] = sort_key[i] <= sort_key[j];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (j < i) begin
          ahead[i][j] = lower_first[j][i];
        end else if (j > i) begin
          ahead[i][j] = !lower_first[i][j];
        end else begin
          ahead[i][j] = 1'b0;
        end
      end
    end
  end

  // RANKS
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rank[i] = 2'(ahead[i][0] + ahead[i][1] + ahead[i][2] + ahead[i][3]);
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 4; i++) begin
        position_child[p][i] = rank[i] == 2'(p);
      end
    end
  end

endmodule
