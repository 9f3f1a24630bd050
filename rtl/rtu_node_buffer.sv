// Node buffer: two banks of four SRAMs, valid bits, tag compare and row crossbar.
module rtu_node_buffer
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,  // the top's reset port, for the assertion alone
  input  logic clear_valid,  // node base changed, on its way from the dispatch unit
  input  logic [NODE_BITS-1:0] node_base_low,  // node base bits 23:0, on the same way

  // BANK ACCESS, CYCLE 0
  input  logic [1:0] access_valid,
  input  logic [1:0] access_fill,
  input  logic [1:0] access_row,
  input  logic [1:0][ROW_INDEX_BITS-1:0] access_index,
  input  logic [1:0][SLOT_INDEX_BITS-1:0] access_slot,
  input  logic [1:0] access_gen,
  input  logic [1:0][NODE_BITS-1:0] access_node,
  input  logic [NODE_DATA_BITS-1:0] fill_data,  // fill queue head, held through cycle 1

  // ROW HEAD REGISTER INPUTS, CYCLE 1
  output logic [ROWS-1:0] row_load,
  output logic [ROWS-1:0][ROW_TILES-1:0] row_target,
  output logic [ROWS-1:0][SLOT_BITS-1:0] row_slot,
  output logic [ROWS-1:0] row_gen,
  output logic [ROWS-1:0][NODE_DATA_BITS-1:0] row_data,

  // MISSES, CYCLE 1
  output logic [1:0] tag_read,  // a read in the tag-compare stage, known early in the cycle
  output logic [1:0] miss_valid,
  output logic [1:0][TILE_BITS-1:0] miss_tile,
  output logic [1:0][SLOT_INDEX_BITS-1:0] miss_slot,
  output logic [1:0] miss_gen,
  output logic [1:0][NODE_BITS-1:0] miss_node,
  output logic [1:0][NODE_BITS:0] miss_address,  // node base plus node index, bits 24:0

  output logic buffer_idle
);

  localparam int ENTRIES = 256;
  localparam int TAG_LOW = 448;
  localparam int TAG_BITS = NODE_BITS - 9;

  // SRAM BANKS
  logic [1:0][511:0] write_word;
  logic [1:0][511:0] read_word;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    // Reserved bits are written as zeros and the tag field takes node index bits 23:9.
    assign write_word[b] = {32'd0, (32 - TAG_BITS)'(0), access_node[b][NODE_BITS-1:9],
                            fill_data[NODE_DATA_BITS-1:120], 8'd0, fill_data[119:0]};

    for (genvar m = 0; m < 4; m++) begin : g_macro
      rtu_sram_256x128 u_sram (
        .clk(clk),
        .select(access_valid[b]),
        .write(access_fill[b]),
        .address(access_node[b][8:1]),
        .write_data(write_word[b][128*m +: 128]),
        .read_data(read_word[b][128*m +: 128])
      );
    end
  end

  // CONFIGURATION COPY
  // The node base and the clear reach this unit a cycle after the configuration took effect and are registered
  // here once more, so the base is in place two cycles and the valid bits are clear three cycles after it. No
  // access can fall in between, because the block was drained and the first ray behind the configuration beat
  // still waits for its reciprocal.
  logic [NODE_BITS-1:0] base_low_q;
  logic clear_q;

  always_ff @(posedge clk) begin
    base_low_q <= node_base_low;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q <= 1'b0;
    end else begin
      clear_q <= clear_valid;
    end
  end

  // The reset port is part of the condition because the registered reset holds any value until the port's reset
  // has passed down its pipeline.
  always_ff @(posedge clk) begin
    if (port_rst_n && rst_n && (clear_valid || clear_q)) begin
      no_access_in_clear: assert (access_valid == '0);
    end
  end

  // VALID BITS
  logic [1:0][ENTRIES-1:0] valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear_q) begin
      valid_q <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (access_fill[b]) begin
          valid_q[b][access_node[b][8:1]] <= 1'b1;
        end
      end
    end
  end

  // TAG COMPARE STAGE
  logic [1:0] late_valid_q;
  logic [1:0] late_fill_q;
  logic [1:0] late_row_q;
  logic [1:0][ROW_INDEX_BITS-1:0] late_index_q;
  logic [1:0][SLOT_INDEX_BITS-1:0] late_slot_q;
  logic [1:0] late_gen_q;
  logic [1:0][NODE_BITS-1:0] late_node_q;
  logic [1:0] late_entry_valid_q;
  logic [1:0][NODE_BITS:0] late_address_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_valid_q <= '0;
      late_fill_q <= '0;
    end else begin
      late_valid_q <= access_valid;
      late_fill_q <= access_fill;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (access_valid[b]) begin
        late_row_q[b] <= access_row[b];
        late_index_q[b] <= access_index[b];
        late_slot_q[b] <= access_slot[b];
        late_gen_q[b] <= access_gen[b];
        late_node_q[b] <= access_node[b];
        late_entry_valid_q[b] <= valid_q[b][access_node[b][8:1]];
        late_address_q[b] <= (NODE_BITS+1)'(base_low_q) + (NODE_BITS+1)'(access_node[b]);
      end
    end
  end

  logic [1:0] tag_match;
  logic [1:0] hit;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      tag_read[b] = late_valid_q[b] && !late_fill_q[b];
      tag_match[b] = (read_word[b][TAG_LOW +: TAG_BITS] == late_node_q[b][NODE_BITS-1:9]);
      hit[b] = late_valid_q[b] && (late_fill_q[b] || (late_entry_valid_q[b] && tag_match[b]));
      miss_valid[b] = late_valid_q[b] && !late_fill_q[b] && !(late_entry_valid_q[b] && tag_match[b]);
      miss_tile[b] = late_row_q[b] ? TILE_BITS'(ROW_TILES) + TILE_BITS'(late_index_q[b]) : TILE_BITS'(late_index_q[b]);
      miss_slot[b] = late_slot_q[b];
      miss_gen[b] = late_gen_q[b];
      miss_node[b] = late_node_q[b];
      miss_address[b] = late_address_q[b];
    end
  end

  // ROW CROSSBAR
  // The pairing in the arbiter gives each row at most one bank per cycle. Which bank a row's word comes from, and
  // whether it is the fill, are decoded from the access and registered with the tag-compare stage, so that the word
  // multiplexers are driven from registers and not through the decode. Each of these selects is held in four
  // copies, one for each quarter of the word, so that no register drives all of a row's multiplexers: the decode and
  // its buffer tree took thirteen levels from late_row_q to the rows' head registers in the top's global route
  // (top_route_9). The copies are kept apart in synthesis.
  localparam int SLICES = 4;
  localparam int SLICE_BITS = (NODE_DATA_BITS + SLICES - 1) / SLICES;
  logic [ROWS-1:0] from_bank1;
  logic [ROWS-1:0] next_from_bank1;
  logic [ROWS-1:0][SLICES-1:0] word_bank1_q;
  logic [ROWS-1:0][SLICES-1:0] word_fill_q;
  logic [1:0][NODE_DATA_BITS-1:0] bank_data;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      next_from_bank1[r] = access_valid[1] && (access_row[1] == r[0]);
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_row_select
    for (genvar c = 0; c < SLICES; c++) begin : g_slice
      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          word_bank1_q[r][c] <= 1'b0;
          word_fill_q[r][c] <= 1'b0;
        end else begin
          word_bank1_q[r][c] <= next_from_bank1[r];
          word_fill_q[r][c] <= access_fill[next_from_bank1[r]];
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_data[b] = {read_word[b][447:128], read_word[b][119:0]};
    end
    for (int r = 0; r < ROWS; r++) begin
      from_bank1[r] = late_valid_q[1] && (late_row_q[1] == r[0]);
      row_load[r] = (late_valid_q[0] && (late_row_q[0] == r[0])) || from_bank1[r];
      row_slot[r] = SLOT_BITS'(late_slot_q[from_bank1[r]]);
      row_gen[r] = late_gen_q[from_bank1[r]];
      row_target[r] = '0;
      if (row_load[r] && hit[from_bank1[r]]) begin
        row_target[r][late_index_q[from_bank1[r]]] = 1'b1;
      end
      for (int i = 0; i < NODE_DATA_BITS; i++) begin
        if (word_fill_q[r][i / SLICE_BITS]) begin
          row_data[r][i] = fill_data[i];
        end else begin
          row_data[r][i] = bank_data[word_bank1_q[r][i / SLICE_BITS]][i];
        end
      end
    end
  end

  assign buffer_idle = !(|late_valid_q) && !clear_q;

endmodule
