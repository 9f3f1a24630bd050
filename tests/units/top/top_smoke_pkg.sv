// Node words, leaf hits and expected results shared by the top smoke test and its tile model.
package top_smoke_pkg;

  localparam int TREE_NODES = 21;  // root, four internal nodes, sixteen nodes of leaves
  localparam int TREE_STRIDE = 512;  // trees share node-buffer entries and differ in tag
  localparam int TREES = 4;
  localparam logic [31:0] FAR = 32'h4700_0000;

  function automatic logic [511:0] node_word(input logic [23:0] index);
    logic [511:0] word;
    int local_index;
    int tree_base;
    word = {512{1'b1}};  // reserved and tag fields arrive as ones and must be rewritten
    local_index = int'(index) % TREE_STRIDE;
    tree_base = int'(index) - local_index;
    word[31:0] = 32'hABC0_0000 | 32'(index);
    word[127:32] = '0;
    for (int c = 0; c < 4; c++) begin
      if (local_index < 5) begin
        word[320 + 32*c +: 32] = {2'b01, 6'd0, 24'(tree_base + 4*local_index + c + 1)};
      end else begin
        word[320 + 32*c +: 32] = {2'b10, 30'(int'(index) * 4 + c)};
      end
    end
    return word;
  endfunction

  function automatic logic leaf_hit(input logic [29:0] leaf, input logic [31:0] tag);
    return ((int'(leaf) * 7 + int'(tag) * 3) % 5) == 0;
  endfunction

  function automatic logic [31:0] leaf_distance(input logic [29:0] leaf, input logic [31:0] tag);
    return 32'h3F80_0000 + (32'((int'(leaf) * 13 + int'(tag)) % 1000) << 10);
  endfunction

  // Closest hit over every leaf of the ray's tree.
  function automatic logic [64:0] expected_result(input logic [31:0] tag);
    logic hit;
    logic [31:0] distance;
    logic [31:0] primitive_id;
    int tree_base;
    hit = 1'b0;
    distance = FAR;
    primitive_id = '0;
    tree_base = TREE_STRIDE * (int'(tag) % TREES);
    for (int n = 5; n < TREE_NODES; n++) begin
      for (int c = 0; c < 4; c++) begin
        logic [29:0] leaf;
        leaf = 30'((tree_base + n) * 4 + c);
        if (leaf_hit(leaf, tag) && leaf_distance(leaf, tag) < distance) begin
          hit = 1'b1;
          distance = leaf_distance(leaf, tag);
          primitive_id = 32'(leaf);
        end
      end
    end
    return {hit, distance, primitive_id};
  endfunction

endpackage
