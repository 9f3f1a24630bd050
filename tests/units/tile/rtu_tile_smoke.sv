// Smoke test of the tile through its ports: walks, leaves, spills, refills, continuations and ends.
module rtu_tile_smoke;
  import rtu_pkg::*;

  localparam logic [31:0] ONE = 32'h3f80_0000;
  localparam logic [15:0] INVERSE_ONE = 16'h3f80;

  // DUT
  logic                        clk = 1'b0;
  logic                        rst_n = 1'b0;
  logic                        node_valid = 1'b0;
  logic [SLOT_BITS-1:0]        node_slot = '0;
  logic                        node_gen = 1'b0;
  logic [NODE_DATA_BITS-1:0]   node_data = '0;
  logic                        cmd_valid = 1'b0;
  logic [1:0]                  cmd_kind = '0;
  logic [SLOT_BITS-1:0]        cmd_slot = '0;
  logic                        cmd_gen = 1'b0;
  logic [CMD_DATA_BITS-1:0]    cmd_data = '0;
  logic                        req_valid;
  logic [SLOT_BITS-1:0]        req_slot;
  logic                        req_gen;
  logic [NODE_BITS-1:0]        req_node;
  logic                        req_credit = 1'b0;
  logic                        msg_valid;
  logic [2:0]                  msg_kind;
  logic [SLOT_BITS-1:0]        msg_slot;
  logic                        msg_gen;
  logic [MSG_DATA_BITS-1:0]    msg_data;
  logic                        msg_credit = 1'b0;
  logic                        busy;
  logic [3:0]                  scan_out;

  rtu_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .node_valid(node_valid),
    .node_slot(node_slot),
    .node_gen(node_gen),
    .node_data(node_data),
    .cmd_valid(cmd_valid),
    .cmd_kind(cmd_kind),
    .cmd_slot(cmd_slot),
    .cmd_gen(cmd_gen),
    .cmd_data(cmd_data),
    .req_valid(req_valid),
    .req_slot(req_slot),
    .req_gen(req_gen),
    .req_node(req_node),
    .req_credit(req_credit),
    .msg_valid(msg_valid),
    .msg_kind(msg_kind),
    .msg_slot(msg_slot),
    .msg_gen(msg_gen),
    .msg_data(msg_data),
    .msg_credit(msg_credit),
    .busy(busy),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

  always #5 clk = !clk;

  // MODEL OF THE TOP
  typedef struct {
    int                       due;
    logic [1:0]               kind;
    logic [SLOT_BITS-1:0]     slot;
    logic                     gen;
    logic [CMD_DATA_BITS-1:0] data;
  } command_t;

  typedef struct {
    int                   due;
    logic [SLOT_BITS-1:0] slot;
    logic                 gen;
    logic [NODE_BITS-1:0] node;
  } fetch_t;

  typedef struct {
    logic        hit;
    logic        opaque;
    logic [31:0] distance;
    logic [31:0] primitive_id;
    int          delay;
  } leaf_t;

  typedef struct {
    logic [31:0] tag;
    logic [31:0] distance;
    logic [31:0] primitive_id;
    logic [2:0]  status;   // continued, ended, hit
  } result_t;

  logic [NODE_DATA_BITS-1:0] node_table [int];
  leaf_t                     leaf_table [int];
  logic [39:0]               region [int][int];
  command_t                  commands [$];
  fetch_t                    fetches [$];
  int                        req_credit_due [$];
  int                        msg_credit_due [$];
  result_t                   results [$];
  int                        requested [$];
  int                        forbidden [int];
  int                        spills;
  int                        refills;
  int                        continuations;
  int                        leaves;
  int                        cycle = 0;
  int                        last_node = -10;
  int                        node_latency = 12;
  int                        msg_credit_delay = 3;
  int                        errors = 0;

  function automatic logic [15:0] bf16_of(input int value);
    logic [15:0] result;
    int          exponent;
    result = 16'd0;
    if (value != 0) begin
      exponent = 0;
      while ((value >> (exponent + 1)) != 0) exponent++;
      result = {1'b0, 8'(127 + exponent), 7'((value << 7) >> exponent)};
    end
    return result;
  endfunction

  function automatic logic [31:0] fp32_of(input int value);
    return {bf16_of(value), 16'd0};
  endfunction

  // Unit boxes [lo, lo + 1] on a diagonal ray from the origin enter at lo on every axis.
  function automatic logic [NODE_DATA_BITS-1:0] make_node(input logic [3:0][1:0] kind, input logic [3:0][29:0] index,
                                                           input int lower [4]);
    logic [NODE_DATA_BITS-1:0] word;
    word = '0;
    for (int a = 0; a < 3; a++) word[96 + 8*a +: 8] = 8'd127;
    for (int c = 0; c < 4; c++) begin
      for (int a = 0; a < 3; a++) begin
        word[120 + 48*c + 8*a +: 8] = 8'(lower[c]);
        word[120 + 48*c + 24 + 8*a +: 8] = 8'(lower[c] + 1);
      end
      word[312 + 32*c +: 32] = {kind[c], index[c]};
    end
    return word;
  endfunction

  task automatic add_node(input int number, input logic [3:0][1:0] kind, input logic [3:0][29:0] index, input int lower [4]);
    node_table[number] = make_node(kind, index, lower);
  endtask

  task automatic install(input int slot, input int root, input logic [7:0] flags, input logic [31:0] tmax,
                         input logic [31:0] tag, input logic [31:0] tmin = 32'd0);
    command_t first;
    command_t second;
    first.due = cycle;
    first.kind = CMD_INSTALL0;
    first.slot = SLOT_BITS'(slot);
    first.gen = 1'b0;
    first.data = {24'(root), flags, tmin, 96'd0};
    second = first;
    second.kind = CMD_INSTALL1;
    second.data = {tag, tmax, {3{INVERSE_ONE}}, {3{INVERSE_ONE}}};
    commands.push_back(first);
    commands.push_back(second);
  endtask

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // OBSERVE AND DRIVE, ON THE FALLING EDGE
  always @(negedge clk) begin
    cycle++;
    node_valid <= 1'b0;
    cmd_valid <= 1'b0;
    req_credit <= 1'b0;
    msg_credit <= 1'b0;

    if (rst_n && req_valid) begin
      fetch_t fetch;
      requested.push_back(int'(req_node));
      check(!forbidden.exists(int'(req_node)), $sformatf("node %0d requested beyond t-max", req_node));
      check(node_table.exists(int'(req_node)), $sformatf("unknown node %0d requested", req_node));
      fetch.due = cycle + node_latency;
      fetch.slot = req_slot;
      fetch.gen = req_gen;
      fetch.node = req_node;
      fetches.push_back(fetch);
      req_credit_due.push_back(cycle + 4);
    end

    if (rst_n && msg_valid) begin
      command_t response;
      msg_credit_due.push_back(cycle + msg_credit_delay);
      response.slot = msg_slot;
      response.gen = msg_gen;
      response.data = '0;
      case (msg_kind)
        MSG_LEAF: begin
          leaf_t leaf;
          leaves++;
          check(leaf_table.exists(int'(msg_data[29:0])), "unknown leaf");
          leaf = leaf_table[int'(msg_data[29:0])];
          response.due = cycle + leaf.delay;
          response.kind = CMD_LEAF_RESPONSE;
          response.data[31:0] = leaf.distance;
          response.data[63:32] = leaf.primitive_id;
          response.data[64] = leaf.hit;
          response.data[65] = leaf.opaque;
          commands.push_back(response);
        end
        MSG_SPILL: begin
          spills++;
          region[int'(msg_slot)][int'(msg_data[47:40])] = msg_data[39:0];
          check(msg_data[47:40] < 8'(REGION), "spill entry beyond the region");
        end
        MSG_REFILL: begin
          refills++;
          check(region[int'(msg_slot)].exists(int'(msg_data[47:40])), "refill of an entry never spilled");
          response.due = cycle + 6;
          response.kind = CMD_REFILL;
          response.data[39:0] = region[int'(msg_slot)][int'(msg_data[47:40])];
          commands.push_back(response);
        end
        MSG_RESULT: begin
          result_t result;
          result.tag = msg_data[31:0];
          result.distance = msg_data[63:32];
          result.primitive_id = msg_data[95:64];
          result.status = {msg_data[98], msg_data[97], msg_data[96]};
          results.push_back(result);
        end
        MSG_CONTINUATION: begin
          continuations++;
          check(!forbidden.exists(int'(msg_data[87:64])), "continuation beyond t-max");
        end
        default: check(1'b0, "unknown message kind");
      endcase
    end

    if (fetches.size() != 0 && fetches[0].due <= cycle && cycle - last_node >= 2) begin
      fetch_t fetch;
      fetch = fetches.pop_front();
      node_valid <= 1'b1;
      node_slot <= fetch.slot;
      node_gen <= fetch.gen;
      node_data <= node_table[int'(fetch.node)];
      last_node = cycle;
    end

    if (commands.size() != 0 && commands[0].due <= cycle) begin
      command_t command;
      command = commands.pop_front();
      cmd_valid <= 1'b1;
      cmd_kind <= command.kind;
      cmd_slot <= command.slot;
      cmd_gen <= command.gen;
      cmd_data <= command.data;
    end

    if (req_credit_due.size() != 0 && req_credit_due[0] <= cycle) begin
      void'(req_credit_due.pop_front());
      req_credit <= 1'b1;
    end

    if (msg_credit_due.size() != 0 && msg_credit_due[0] <= cycle) begin
      void'(msg_credit_due.pop_front());
      msg_credit <= 1'b1;
    end
  end

  task automatic wait_results(input int count);
    int limit;
    limit = cycle + 3000;
    while (results.size() < count && cycle < limit) @(negedge clk);
    check(results.size() >= count, "result missing");
  endtask

  task automatic wait_idle();
    int limit;
    limit = cycle + 200;
    repeat (4) @(negedge clk);
    while (busy && cycle < limit) @(negedge clk);
    check(!busy, "busy stays high after the drain");
  endtask

  task automatic reset_model();
    requested.delete();
    forbidden.delete();
    results.delete();
    region.delete();
    spills = 0;
    refills = 0;
    continuations = 0;
    leaves = 0;
  endtask

  function automatic string trace();
    string text;
    text = "";
    foreach (requested[i]) text = {text, $sformatf(" %0d", requested[i])};
    return text;
  endfunction

  localparam logic [1:0] E = 2'd0;
  localparam logic [1:0] I = CHILD_INTERNAL;
  localparam logic [1:0] L = CHILD_LEAF;

  initial begin
    result_t result;
    int lower [4];

    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    check(!busy && !req_valid && !msg_valid && scan_out == 4'd0, "outputs after reset");

    // WALK WITH A LEAF HIT THAT CULLS A FAR CHILD
    reset_model();
    lower = '{1, 3, 10, 0};
    add_node(5, {E, I, L, I}, {30'd0, 30'd9, 30'h123, 30'd7}, lower);
    lower = '{0, 0, 0, 0};
    add_node(7, {E, E, E, E}, '0, lower);
    add_node(9, {E, E, E, E}, '0, lower);
    leaf_table[32'h123] = '{1'b1, 1'b0, 32'h4060_0000, 32'h55, 2};
    forbidden[9] = 1;
    install(2, 5, 8'h00, fp32_of(100), 32'hcafe_0001);
    wait_results(1);
    result = results[0];
    check(result.tag == 32'hcafe_0001 && result.distance == 32'h4060_0000 && result.primitive_id == 32'h55
          && result.status == 3'b001, $sformatf("walk result %h %h %h %b", result.tag, result.distance,
          result.primitive_id, result.status));
    check(requested.size() == 2 && requested[0] == 5 && requested[1] == 7, {"walk requests", trace()});
    check(leaves == 1, "walk leaf count");
    wait_idle();
    $display("walk: requests%s", trace());

    // SPILL AND REFILL
    reset_model();
    lower = '{1, 2, 3, 4};
    add_node(1, {I, I, I, I}, {30'd13, 30'd12, 30'd11, 30'd10}, lower);
    lower = '{5, 6, 7, 8};
    add_node(10, {I, I, I, I}, {30'd23, 30'd22, 30'd21, 30'd20}, lower);
    lower = '{0, 0, 0, 0};
    for (int n = 11; n < 14; n++) add_node(n, {E, E, E, E}, '0, lower);
    for (int n = 20; n < 24; n++) add_node(n, {E, E, E, E}, '0, lower);
    install(0, 1, 8'h00, fp32_of(1000), 32'h0000_0002);
    wait_results(1);
    result = results[0];
    check(result.tag == 32'h2 && result.distance == fp32_of(1000) && result.primitive_id == 0 && result.status == 3'b000,
          "spill walk result");
    check(spills == 1 && refills == 1, $sformatf("spill walk spills %0d refills %0d", spills, refills));
    check(requested.size() == 9 && requested[8] == 13, {"spill walk requests", trace()});
    wait_idle();
    $display("spill: requests%s", trace());

    // SIX BUSHY LEVELS OVERFLOW THE REGION INTO CONTINUATIONS
    reset_model();
    for (int d = 0; d < 6; d++) begin
      lower = '{4*d + 1, 4*d + 2, 4*d + 3, 4*d + 4};
      add_node(100 + d, {I, I, I, I}, {30'(1000 + 3*d + 2), 30'(1000 + 3*d + 1), 30'(1000 + 3*d), 30'(101 + d)}, lower);
      for (int j = 0; j < 3; j++) begin
        lower = '{0, 0, 0, 0};
        add_node(1000 + 3*d + j, {E, E, E, E}, '0, lower);
      end
    end
    lower = '{0, 0, 0, 0};
    add_node(106, {E, E, E, E}, '0, lower);
    install(3, 100, 8'h00, fp32_of(1000), 32'h0000_0003);
    wait_results(1);
    result = results[0];
    check(result.tag == 32'h3 && result.status == 3'b100, $sformatf("deep walk status %b", result.status));
    check(continuations == 3 && spills == 10 && refills == 10,
          $sformatf("deep walk continuations %0d spills %0d refills %0d", continuations, spills, refills));
    check(requested.size() == 1 + 6 + 18 - 3, $sformatf("deep walk request count %0d", requested.size()));
    wait_idle();
    $display("deep: requests%s", trace());

    // ANY-HIT END WITH WORK STILL ON THE STACK
    reset_model();
    lower = '{1, 2, 3, 4};
    add_node(40, {I, I, L, I}, {30'd43, 30'd42, 30'h200, 30'd41}, lower);
    lower = '{0, 0, 0, 0};
    for (int n = 41; n < 44; n++) add_node(n, {E, E, E, E}, '0, lower);
    leaf_table[32'h200] = '{1'b1, 1'b1, 32'h4000_0000, 32'h77, 2};
    install(1, 40, 8'h01, fp32_of(1000), 32'h0000_0004);
    wait_results(1);
    result = results[0];
    check(result.tag == 32'h4 && result.distance == 32'h4000_0000 && result.primitive_id == 32'h77
          && result.status == 3'b011, $sformatf("any-hit status %b", result.status));
    wait_idle();
    $display("any-hit: requests%s", trace());

    // HIT RETURN SWEPT ACROSS THE PUSH OF THE NEXT NODE
    // The hit lands just below the far child's entry, so that the cull is tested at its boundary.
    for (int delay = 1; delay < 40; delay++) begin
      reset_model();
      lower = '{1, 2, 0, 0};
      add_node(50, {E, E, I, L}, {30'd0, 30'd0, 30'd51, 30'h300}, lower);
      lower = '{2, 4, 0, 0};
      add_node(51, {E, E, I, I}, {30'd0, 30'd0, 30'd53, 30'd52}, lower);
      lower = '{0, 0, 0, 0};
      add_node(52, {E, E, E, E}, '0, lower);
      add_node(53, {E, E, E, E}, '0, lower);
      forbidden[53] = 1;
      leaf_table[32'h300] = '{1'b1, 1'b0, 32'h407f_ffff, 32'h99, delay};
      install(1, 50, 8'h00, fp32_of(1000), 32'h100 + 32'(delay));
      wait_results(1);
      result = results[0];
      check(result.distance == 32'h407f_ffff && result.status == 3'b001, $sformatf("sweep %0d result", delay));
      wait_idle();
    end
    $display("sweep: done");

    // REFINE JUST BELOW A STACK ENTRY
    reset_model();
    lower = '{1, 4, 5, 0};
    add_node(65, {E, I, I, L}, {30'd0, 30'd67, 30'd66, 30'h310}, lower);
    lower = '{0, 0, 0, 0};
    add_node(66, {E, E, E, E}, '0, lower);
    add_node(67, {E, E, E, E}, '0, lower);
    leaf_table[32'h310] = '{1'b1, 1'b0, 32'h409f_ffff, 32'h31, 2};
    forbidden[67] = 1;
    install(1, 65, 8'h00, fp32_of(1000), 32'h0000_0601);
    wait_results(1);
    check(results[0].distance == 32'h409f_ffff && results[0].status == 3'b001, "boundary result");
    check(requested.size() == 2 && requested[0] == 65 && requested[1] == 66, {"boundary requests", trace()});
    wait_idle();
    $display("boundary: requests%s", trace());

    // NEGATIVE REFINE JUST BELOW A STACK ENTRY
    // The node's base is -8 on every axis and the ray starts at t-min -100, so the entries are negative.
    reset_model();
    lower = '{1, 4, 5, 0};
    add_node(70, {E, I, I, L}, {30'd0, 30'd72, 30'd71, 30'h320}, lower);
    node_table[70][95:0] = {3{32'hc100_0000}};
    lower = '{0, 0, 0, 0};
    add_node(71, {E, E, E, E}, '0, lower);
    add_node(72, {E, E, E, E}, '0, lower);
    leaf_table[32'h320] = '{1'b1, 1'b0, 32'hc040_0001, 32'h32, 2};
    forbidden[72] = 1;
    install(1, 70, 8'h00, fp32_of(1000), 32'h0000_0700, 32'hc2c8_0000);
    wait_results(1);
    check(results[0].distance == 32'hc040_0001 && results[0].status == 3'b001, "negative boundary result");
    check(requested.size() == 2 && requested[0] == 70 && requested[1] == 71, {"negative boundary requests", trace()});
    wait_idle();
    $display("negative boundary: requests%s", trace());

    if (errors == 0) $display("PASS rtu_tile_smoke");
    else $display("FAIL rtu_tile_smoke: %0d errors", errors);
    $finish;
  end

endmodule
