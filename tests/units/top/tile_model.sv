// Behavioural tile for the top smoke test: walks every child, spills past six entries, no box test.
module rtu_tile
  import rtu_pkg::*;
  import top_smoke_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic node_valid,
  input  logic [SLOT_BITS-1:0] node_slot,
  input  logic node_gen,
  input  logic [NODE_DATA_BITS-1:0] node_data,
  input  logic cmd_valid,
  input  logic [1:0] cmd_kind,
  input  logic [SLOT_BITS-1:0] cmd_slot,
  input  logic cmd_gen,
  input  logic [CMD_DATA_BITS-1:0] cmd_data,
  output logic req_valid,
  output logic [SLOT_BITS-1:0] req_slot,
  output logic req_gen,
  output logic [NODE_BITS-1:0] req_node,
  input  logic req_credit,
  output logic msg_valid,
  output logic [2:0] msg_kind,
  output logic [SLOT_BITS-1:0] msg_slot,
  output logic msg_gen,
  output logic [MSG_DATA_BITS-1:0] msg_data,
  input  logic msg_credit,
  output logic busy,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  localparam int DEPTH = 6;

  int errors = 0;
  int clock_edges = 0;
  int node_words = 0;
  int last_node_edge = -10;

  logic active [SLOTS];
  logic gen [SLOTS];
  logic [31:0] tag [SLOTS];
  logic [31:0] tmax [SLOTS];
  logic hit [SLOTS];
  logic [31:0] primitive_id [SLOTS];
  logic [7:0] flags [SLOTS];
  logic [23:0] stack [SLOTS][DEPTH];
  int depth [SLOTS];
  int spilled [SLOTS];
  logic request_out [SLOTS];
  logic [23:0] requested [SLOTS];
  int leaves_out [SLOTS];
  logic refill_out [SLOTS];
  logic install_pending;
  logic [SLOT_BITS-1:0] install_slot;

  int req_credits;
  int msg_credits;
  logic [MSG_DATA_BITS+3+SLOT_BITS+1-1:0] outbound [$];

  assign scan_out = '0;

  task automatic push_node(input int s, input logic [23:0] node);
    if (depth[s] == DEPTH) begin
      outbound.push_back({MSG_SPILL, SLOT_BITS'(s), gen[s], 56'd0, 8'(spilled[s]), 16'h3F80, stack[s][0]});
      spilled[s]++;
      for (int i = 0; i < DEPTH - 1; i++) begin
        stack[s][i] = stack[s][i+1];
      end
      depth[s]--;
    end
    stack[s][depth[s]] = node;
    depth[s]++;
  endtask

  always @(posedge clk) begin
    clock_edges++;
    req_valid <= 1'b0;
    msg_valid <= 1'b0;
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        active[s] = 1'b0;
        gen[s] = 1'b0;
        depth[s] = 0;
        spilled[s] = 0;
        request_out[s] = 1'b0;
        leaves_out[s] = 0;
        refill_out[s] = 1'b0;
      end
      install_pending = 1'b0;
      req_credits = REQ_CREDITS;
      msg_credits = MSG_CREDITS;
      outbound.delete();
      busy <= 1'b0;
    end else begin
      if (req_credit) req_credits++;
      if (msg_credit) msg_credits++;

      // COMMANDS
      if (install_pending && !(cmd_valid && cmd_kind == CMD_INSTALL1 && cmd_slot == install_slot)) begin
        $display("TILE %m: install second beat missing");
        errors++;
      end
      install_pending = 1'b0;
      if (cmd_valid) begin
        int s;
        s = int'(cmd_slot);
        case (cmd_kind)
          CMD_INSTALL0: begin
            if (active[s]) begin
              $display("TILE %m: install into active slot %0d", s);
              errors++;
            end
            depth[s] = 0;
            spilled[s] = 0;
            flags[s] = cmd_data[135:128];
            push_node(s, cmd_data[159:136]);
            install_pending = 1'b1;
            install_slot = cmd_slot;
          end
          CMD_INSTALL1: begin
            tmax[s] = cmd_data[127:96];
            tag[s] = cmd_data[159:128];
            hit[s] = 1'b0;
            primitive_id[s] = '0;
            gen[s] = !gen[s];
            active[s] = 1'b1;
          end
          CMD_LEAF_RESPONSE: begin
            if (!active[s] || cmd_gen != gen[s] || leaves_out[s] == 0) begin
              $display("TILE %m: unexpected leaf response for slot %0d", s);
              errors++;
            end else begin
              leaves_out[s]--;
              if (cmd_data[64] && cmd_data[31:0] < tmax[s]) begin
                tmax[s] = cmd_data[31:0];
                primitive_id[s] = cmd_data[63:32];
                hit[s] = 1'b1;
              end
            end
          end
          default: begin
            if (!active[s] || cmd_gen != gen[s] || !refill_out[s]) begin
              $display("TILE %m: unexpected refill for slot %0d", s);
              errors++;
            end else begin
              refill_out[s] = 1'b0;
              push_node(s, cmd_data[23:0]);
            end
          end
        endcase
      end

      // NODE WORDS
      if (node_valid) begin
        int s;
        logic [511:0] word;
        s = int'(node_slot);
        node_words++;
        if (clock_edges - last_node_edge < 2) begin
          $display("TILE %m: node words one cycle apart");
          errors++;
        end
        last_node_edge = clock_edges;
        if (!active[s] || node_gen != gen[s] || !request_out[s]) begin
          $display("TILE %m: unexpected node word for slot %0d", s);
          errors++;
        end else begin
          word = node_word(requested[s]);
          if (node_data != {word[447:128], word[119:0]}) begin
            $display("TILE %m: wrong node word for node %0d", requested[s]);
            errors++;
          end
          request_out[s] = 1'b0;
          for (int c = 3; c >= 0; c--) begin
            logic [31:0] child;
            child = word[320 + 32*c +: 32];
            if (child[31:30] == CHILD_INTERNAL) begin
              push_node(s, child[23:0]);
            end else if (child[31:30] == CHILD_LEAF) begin
              outbound.push_back({MSG_LEAF, SLOT_BITS'(s), gen[s], 32'd0, flags[s], tmax[s], 2'b00, child[29:0]});
              leaves_out[s]++;
            end
          end
        end
      end

      // NODE REQUEST
      for (int s = 0; s < SLOTS; s++) begin
        if (active[s] && !request_out[s] && depth[s] > 0 && req_credits > 0) begin
          depth[s]--;
          requested[s] = stack[s][depth[s]];
          request_out[s] = 1'b1;
          req_credits--;
          req_valid <= 1'b1;
          req_slot <= SLOT_BITS'(s);
          req_gen <= gen[s];
          req_node <= stack[s][depth[s]];
          break;
        end
      end

      // REFILL REQUEST AND RETIRE
      for (int s = 0; s < SLOTS; s++) begin
        if (active[s] && depth[s] == 0 && !request_out[s] && !refill_out[s]) begin
          if (spilled[s] > 0) begin
            spilled[s]--;
            refill_out[s] = 1'b1;
            outbound.push_back({MSG_REFILL, SLOT_BITS'(s), gen[s], 56'd0, 8'(spilled[s]), 40'd0});
          end else if (leaves_out[s] == 0) begin
            active[s] = 1'b0;
            outbound.push_back({MSG_RESULT, SLOT_BITS'(s), gen[s], 5'd0, 1'b0, 1'b0, hit[s], primitive_id[s], tmax[s], tag[s]});
          end
        end
      end

      // MESSAGE PORT
      if (outbound.size() > 0 && msg_credits > 0) begin
        msg_credits--;
        {msg_kind, msg_slot, msg_gen, msg_data} <= outbound.pop_front();
        msg_valid <= 1'b1;
      end

      begin
        logic any_active;
        any_active = 1'b0;
        for (int s = 0; s < SLOTS; s++) begin
          any_active = any_active || active[s];
        end
        busy <= any_active || outbound.size() > 0 || req_credits < REQ_CREDITS || msg_credits < MSG_CREDITS;
      end
    end
  end

endmodule
