// Miss queue and node request port, with the fill-queue reservation count.
module rtu_miss_queue
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // MISSES FROM THE TAG COMPARE
  input  logic [1:0] tag_read,  // a read in the tag-compare stage
  input  logic [1:0] miss_valid,
  input  logic [1:0][TILE_BITS-1:0] miss_tile,
  input  logic [1:0][SLOT_INDEX_BITS-1:0] miss_slot,
  input  logic [1:0] miss_gen,
  input  logic [1:0][NODE_BITS-1:0] miss_node,
  input  logic [1:0][NODE_BITS:0] miss_address,  // node base plus node index, bits 24:0
  output logic [$clog2(MISS_DEPTH+1)-1:0] miss_count,  // misses staged or queued

  input  logic [41-NODE_BITS:0] node_base_high,       // node base bits 41:24, on their way from the dispatch unit
  input  logic [41-NODE_BITS:0] node_base_high_next,  // the same plus one
  input  logic fill_release,  // a fill left the fill queue

  // NODE REQUEST PORT
  output logic l1_req_valid,
  input  logic l1_req_ready,
  output logic [41:0] l1_req_addr,
  output logic [31:0] l1_req_tag,

  output logic miss_idle
);

  localparam int POINTER_BITS = $clog2(MISS_DEPTH);
  localparam int COUNT_BITS = $clog2(MISS_DEPTH+1);
  localparam int ENTRY_BITS = TILE_BITS + SLOT_INDEX_BITS + 1 + NODE_BITS + 42;
  localparam int STAGE_BITS = TILE_BITS + SLOT_INDEX_BITS + 1 + NODE_BITS + 1 + NODE_BITS;

  logic [MISS_DEPTH-1:0][ENTRY_BITS-1:0] entry_q;
  logic [POINTER_BITS-1:0] write_q;
  logic [POINTER_BITS-1:0] read_q;
  logic [COUNT_BITS-1:0] count_q;  // entries written and not yet taken
  logic [$clog2(FILL_DEPTH+1)-1:0] reserved_q;  // requests holding a fill-queue entry

  logic [1:0][STAGE_BITS-1:0] incoming;
  logic [1:0][STAGE_BITS-1:0] stage_q;
  logic [1:0][ENTRY_BITS-1:0] staged_entry;
  logic [1:0] stage_valid_q;
  logic [1:0] push_count;
  logic request_load;  // the head enters the port stage
  logic request_valid_q;
  logic skid_valid_q;

  // The stage keeps the low address bits and their carry, added in the tag-compare stage. The upper bits are
  // chosen by that carry as the entry is written, so the port stage takes a plain multiplexer of entries.
  // The node base cannot change while a miss is queued, because a configuration beat waits for the drain.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      incoming[b] = {miss_tile[b], miss_slot[b], miss_gen[b], miss_node[b], miss_address[b]};
    end
  end

  // MISS STAGE
  // Misses are registered before they are written, so that the tag compare drives two flops and not the
  // write enables of the whole queue. The fields load on every read, without waiting for the compare.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= miss_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (tag_read[b]) begin
        stage_q[b] <= incoming[b];
      end
    end
  end

  assign push_count = 2'(stage_valid_q[0]) + 2'(stage_valid_q[1]);
  assign request_load = !skid_valid_q && ((count_q != '0) || (|stage_valid_q))
                        && (reserved_q < ($clog2(FILL_DEPTH+1))'(FILL_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q <= '0;
      count_q <= '0;
      reserved_q <= '0;
    end else begin
      write_q <= write_q + POINTER_BITS'(push_count);
      if (request_load) begin
        read_q <= read_q + 1'b1;
      end
      count_q <= count_q + COUNT_BITS'(push_count) - COUNT_BITS'(request_load);
      reserved_q <= reserved_q + ($clog2(FILL_DEPTH+1))'(request_load) - ($clog2(FILL_DEPTH+1))'(fill_release);
    end
  end

  // NODE BASE COPY
  // Registered here once more, next to the stage. It settles long before the first miss behind a configuration
  // beat.
  logic [41-NODE_BITS:0] base_high_q;
  logic [41-NODE_BITS:0] base_high_next_q;

  always_ff @(posedge clk) begin
    base_high_q <= node_base_high;
    base_high_next_q <= node_base_high_next;
  end

  // FULL ADDRESS
  logic [1:0][TILE_BITS-1:0] stage_tile;
  logic [1:0][SLOT_INDEX_BITS-1:0] stage_slot;
  logic [1:0] stage_gen;
  logic [1:0][NODE_BITS-1:0] stage_node;
  logic [1:0] stage_carry;
  logic [1:0][NODE_BITS-1:0] stage_address;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      {stage_tile[b], stage_slot[b], stage_gen[b], stage_node[b], stage_carry[b], stage_address[b]} = stage_q[b];
      staged_entry[b] = {stage_tile[b], stage_slot[b], stage_gen[b], stage_node[b],
                         stage_carry[b] ? base_high_next_q : base_high_q, stage_address[b]};
    end
  end

  // Two misses in one cycle go to consecutive entries, bank 0 first.
  always_ff @(posedge clk) begin
    if (stage_valid_q[0]) begin
      entry_q[write_q] <= staged_entry[0];
    end
    if (stage_valid_q[1]) begin
      entry_q[write_q + POINTER_BITS'(stage_valid_q[0])] <= staged_entry[1];
    end
  end

  // HEAD
  // An empty queue is bypassed: the first staged miss is written to the entry at the read pointer in this cycle
  // and is taken from the stage, so the stage costs no latency.
  logic [ENTRY_BITS-1:0] head;
  logic [TILE_BITS-1:0] head_tile;
  logic [SLOT_INDEX_BITS-1:0] head_slot;
  logic head_gen;
  logic [NODE_BITS-1:0] head_node;
  logic [41:0] head_address;

  always_comb begin
    if (count_q != '0) begin
      head = entry_q[read_q];
    end else if (stage_valid_q[0]) begin
      head = staged_entry[0];
    end else begin
      head = staged_entry[1];
    end
  end

  assign {head_tile, head_slot, head_gen, head_node, head_address} = head;

  // PORT STAGE
  // Only this stage sees l1_req_ready. A request that leaves the queue while the port register is held waits in
  // the skid entry, and the queue sends nothing while the skid entry is full. The reservation is taken as the
  // request enters the stage.
  logic [73:0] request;
  logic [73:0] skid_q;
  logic port_open;

  assign request = {head_address, head_node, head_gen, SLOT_BITS'(head_slot), head_tile};
  assign port_open = !request_valid_q || l1_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (port_open) begin
        request_valid_q <= skid_valid_q || request_load;
      end
      skid_valid_q <= !port_open && (skid_valid_q || request_load);
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      skid_q <= request;
    end
  end

  always_ff @(posedge clk) begin
    if (port_open && (skid_valid_q || request_load)) begin
      {l1_req_addr, l1_req_tag} <= skid_valid_q ? skid_q : request;
    end
  end

  assign l1_req_valid = request_valid_q;
  assign miss_count = count_q + COUNT_BITS'(stage_valid_q[0]) + COUNT_BITS'(stage_valid_q[1]);
  assign miss_idle = (count_q == '0) && !(|stage_valid_q) && !request_valid_q && !skid_valid_q && (reserved_q == '0);

endmodule
