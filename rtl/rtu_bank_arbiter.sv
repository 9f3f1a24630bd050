// Node-buffer bank arbiter for tile reads and queued fills, with the bank address registers.
module rtu_bank_arbiter
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // REQUEST HEADS
  input  logic [TILES-1:0] request_valid,
  input  logic [TILES-1:0][SLOT_INDEX_BITS-1:0] request_slot,
  input  logic [TILES-1:0] request_gen,
  input  logic [TILES-1:0][NODE_BITS-1:0] request_node,
  output logic [TILES-1:0] request_pop,

  // FILL QUEUE HEAD
  input  logic fill_valid,
  input  logic fill_row,
  input  logic [ROW_INDEX_BITS-1:0] fill_index,
  input  logic [SLOT_INDEX_BITS-1:0] fill_slot,
  input  logic fill_gen,
  input  logic [NODE_BITS-1:0] fill_node,

  input  logic [$clog2(MISS_DEPTH+1)-1:0] miss_count,

  // BANK ACCESS, CYCLE 0
  output logic [1:0] access_valid,
  output logic [1:0] access_fill,
  output logic [1:0] access_row,
  output logic [1:0][ROW_INDEX_BITS-1:0] access_index,
  output logic [1:0][SLOT_INDEX_BITS-1:0] access_slot,
  output logic [1:0] access_gen,
  output logic [1:0][NODE_BITS-1:0] access_node,
  output logic fill_pop,  // the fill has been written and forwarded

  output logic arbiter_idle
);

  localparam int COUNT_BITS = $clog2(MISS_DEPTH + 1) + 1;

  logic [ROWS-1:0][ROW_TILES-1:0] recent_q;  // a word went to the tile in the last cycle
  logic [1:0] reads_late_q;                  // reads in the tag-compare cycle
  logic prefer_cross_q;
  logic fill_late_q;                         // a fill in its forward cycle

  // MISS QUEUE SPACE
  // A read is granted only when the miss queue can take it and every read ahead of it. The
  // test is registered for timing, so it counts two grants in the current cycle as well.
  logic [1:0] reads_early;
  logic read_space_q;

  assign reads_early = 2'(access_valid[0] && !access_fill[0]) + 2'(access_valid[1] && !access_fill[1]);

  // FILL CANDIDATE
  // The fill at the head stays there through its write and forward cycles, which saves a
  // 440-bit forward register, so it is not offered again until it has left.
  logic fill_ready;

  assign fill_ready = fill_valid && !(|access_fill) && !fill_late_q && !recent_q[fill_row][fill_index];

  // CANDIDATES PER BANK AND ROW
  logic [1:0][ROWS-1:0][ROW_TILES-1:0] candidate;
  logic [1:0][ROWS-1:0] fill_here;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int r = 0; r < ROWS; r++) begin
        fill_here[b][r] = fill_ready && (fill_node[0] == b[0]) && (fill_row == r[0]);
        for (int k = 0; k < ROW_TILES; k++) begin
          candidate[b][r][k] = request_valid[r*ROW_TILES+k] && (request_node[r*ROW_TILES+k][0] == b[0])
                               && !recent_q[r][k] && read_space_q;
        end
      end
    end
  end

  // ROUND ROBIN PER BANK AND ROW
  logic [1:0][ROWS-1:0] rotate_valid;
  logic [1:0][ROWS-1:0][ROW_INDEX_BITS-1:0] rotate_index;
  logic [1:0][ROWS-1:0][ROW_TILES-1:0] rotate_mask;
  logic [1:0][ROWS-1:0] rotate_advance;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      rtu_round_robin #(
        .N(ROW_TILES)
      ) u_pick (
        .clk(clk),
        .rst_n(rst_n),
        .request(candidate[b][r]),
        .advance(rotate_advance[b][r]),
        .grant_valid(rotate_valid[b][r]),
        .grant_index(rotate_index[b][r]),
        .grant_onehot(rotate_mask[b][r])
      );
    end
  end

  // PICK PER BANK AND ROW
  // Each bank's pick for each row is complete before the pairing is known, so the pairing only
  // steers finished one-hot tile masks and access fields.
  logic [1:0][ROWS-1:0] pick_valid;
  logic [1:0][ROWS-1:0][ROW_INDEX_BITS-1:0] pick_index;
  logic [1:0][ROWS-1:0][ROW_TILES-1:0] pick_read;  // tile whose request is taken
  logic [1:0][ROWS-1:0][ROW_TILES-1:0] pick_word;  // tile that receives a word
  logic [1:0][ROWS-1:0][SLOT_INDEX_BITS-1:0] pick_slot;
  logic [1:0][ROWS-1:0] pick_gen;
  logic [1:0][ROWS-1:0][NODE_BITS-1:0] pick_node;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int r = 0; r < ROWS; r++) begin
        pick_valid[b][r] = fill_here[b][r] || rotate_valid[b][r];
        pick_index[b][r] = fill_here[b][r] ? fill_index : rotate_index[b][r];
        for (int k = 0; k < ROW_TILES; k++) begin
          pick_read[b][r][k] = !fill_here[b][r] && rotate_mask[b][r][k];
          pick_word[b][r][k] = pick_read[b][r][k] || (fill_here[b][r] && (fill_index == ROW_INDEX_BITS'(k)));
        end
        if (fill_here[b][r]) begin
          pick_slot[b][r] = fill_slot;
          pick_gen[b][r] = fill_gen;
          pick_node[b][r] = fill_node;
        end else begin
          pick_slot[b][r] = request_slot[r*ROW_TILES+int'(rotate_index[b][r])];
          pick_gen[b][r] = request_gen[r*ROW_TILES+int'(rotate_index[b][r])];
          pick_node[b][r] = request_node[r*ROW_TILES+int'(rotate_index[b][r])];
        end
      end
    end
  end

  // ROW PAIRING
  // Bank 0 serves one row and bank 1 the other, whichever pairing grants more words.
  logic [1:0] straight_count;
  logic [1:0] cross_count;
  logic use_cross;

  assign straight_count = 2'(pick_valid[0][0]) + 2'(pick_valid[1][1]);
  assign cross_count = 2'(pick_valid[0][1]) + 2'(pick_valid[1][0]);
  assign use_cross = (cross_count > straight_count) || ((cross_count == straight_count) && prefer_cross_q);

  // GRANTS
  logic [1:0] grant_valid;
  logic [1:0] grant_fill;
  logic [1:0] grant_row;
  logic [ROWS-1:0][ROW_TILES-1:0] granted;
  logic [ROWS-1:0][ROW_TILES-1:0] popped;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      grant_row[b] = use_cross ? !b[0] : b[0];
      grant_valid[b] = pick_valid[b][grant_row[b]];
      grant_fill[b] = fill_here[b][grant_row[b]];
      for (int r = 0; r < ROWS; r++) begin
        rotate_advance[b][r] = (grant_row[b] == r[0]) && rotate_valid[b][r] && !fill_here[b][r];
      end
    end
    for (int r = 0; r < ROWS; r++) begin
      granted[r] = use_cross ? pick_word[!r[0]][r] : pick_word[r[0]][r];
      popped[r] = use_cross ? pick_read[!r[0]][r] : pick_read[r[0]][r];
    end
  end

  assign request_pop = popped;

  // BANK ADDRESS REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= '0;
      access_fill <= '0;
      recent_q <= '0;
      reads_late_q <= '0;
      prefer_cross_q <= 1'b0;
      fill_late_q <= 1'b0;
      read_space_q <= 1'b0;
    end else begin
      read_space_q <= (COUNT_BITS'(miss_count) + COUNT_BITS'(reads_early) + COUNT_BITS'(reads_late_q) + COUNT_BITS'(4))
                      <= COUNT_BITS'(MISS_DEPTH);
      fill_late_q <= |access_fill;
      access_valid <= grant_valid;
      access_fill <= grant_valid & grant_fill;
      recent_q <= granted;
      reads_late_q <= reads_early;
      if (cross_count == straight_count) begin
        prefer_cross_q <= !prefer_cross_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (grant_valid[b]) begin
        access_row[b] <= grant_row[b];
        access_index[b] <= pick_index[b][grant_row[b]];
        access_slot[b] <= pick_slot[b][grant_row[b]];
        access_gen[b] <= pick_gen[b][grant_row[b]];
        access_node[b] <= pick_node[b][grant_row[b]];
      end
    end
  end

  assign fill_pop = fill_late_q;
  assign arbiter_idle = !(|access_valid);

endmodule
