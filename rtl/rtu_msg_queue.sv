// Outbound message queue with reservation, four write lanes and a credit-paced read.
module rtu_msg_queue
  import rtu_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // RESERVATION
  input  logic                             reserve,          // four entries for a node request
  input  logic                             reserve_return,   // four entries back at the push
  input  logic [2:0]                       pending,          // messages between the push and their write
  output logic                             room_one,
  output logic                             room_four,
  output logic                             room_five,

  // WRITE LANES, FILLED FROM LANE 0
  input  logic [2:0]                       write_count,
  input  logic [3:0][2:0]                  write_kind,
  input  logic [SLOT_BITS-1:0]             write_slot,
  input  logic                             write_gen,
  input  logic [3:0][MSG_KEEP_BITS-1:0]    write_data,

  // MESSAGE PORT
  input  logic                             credit,
  output logic                             msg_valid,
  output logic [2:0]                       msg_kind,
  output logic [SLOT_BITS-1:0]             msg_slot,
  output logic                             msg_gen,
  output logic [MSG_DATA_BITS-1:0]         msg_data,
  output logic                             busy
);

  // Entry r x 4 + b sits in row r of bank b, so four consecutive writes meet four different banks.
  localparam int BANK_ROWS = QUEUE_DEPTH / 4;
  localparam int ROW_BITS = $clog2(BANK_ROWS);
  localparam int ENTRY_BITS = 3 + SLOT_BITS + 1 + MSG_KEEP_BITS;
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int NODE_COUNT_BITS = $clog2(SLOTS + 1);
  localparam int CREDIT_BITS = $clog2(MSG_CREDITS + 1);

  logic [BANK_ROWS-1:0][3:0][ENTRY_BITS-1:0] storage;
  logic [ROW_BITS-1:0]                  write_row;
  logic [1:0]                           write_bank;
  logic [ROW_BITS-1:0]                  read_row;
  logic [1:0]                           read_bank;
  logic [COUNT_BITS-1:0]                held;
  logic [NODE_COUNT_BITS-1:0]           reserved_nodes;
  logic [CREDIT_BITS-1:0]               credits;
  logic                                 send;

  function automatic logic [ROW_BITS-1:0] next_row(input logic [ROW_BITS-1:0] row);
    return (row == ROW_BITS'(BANK_ROWS - 1)) ? '0 : row + ROW_BITS'(1);
  endfunction

  // ROOM
  logic [COUNT_BITS+1:0] used;

  assign used = (COUNT_BITS + 2)'(held) + (COUNT_BITS + 2)'({reserved_nodes, 2'b00}) + (COUNT_BITS + 2)'(pending);
  assign room_one = used + (COUNT_BITS + 2)'(1) <= (COUNT_BITS + 2)'(QUEUE_DEPTH);
  assign room_four = used + (COUNT_BITS + 2)'(4) <= (COUNT_BITS + 2)'(QUEUE_DEPTH);
  assign room_five = used + (COUNT_BITS + 2)'(5) <= (COUNT_BITS + 2)'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_nodes <= '0;
    end else if (reserve && !reserve_return) begin
      reserved_nodes <= reserved_nodes + NODE_COUNT_BITS'(1);
    end else if (reserve_return && !reserve) begin
      reserved_nodes <= reserved_nodes - NODE_COUNT_BITS'(1);
    end
  end

  // WRITE
  logic [3:0][ENTRY_BITS-1:0] lane_entry;
  logic [3:0][1:0]            bank_lane;
  logic [3:0]                 bank_write;
  logic [3:0][ROW_BITS-1:0]   bank_row;
  logic [3:0][ENTRY_BITS-1:0] bank_entry;
  logic [2:0]                 bank_sum;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_entry[l] = {write_kind[l], write_slot, write_gen, write_data[l]};
    end
    for (int b = 0; b < 4; b++) begin
      bank_lane[b] = 2'(b) - write_bank;
      bank_write[b] = {1'b0, bank_lane[b]} < write_count;
      bank_row[b] = (2'(b) < write_bank) ? next_row(write_row) : write_row;
      bank_entry[b] = lane_entry[bank_lane[b]];
    end
  end

  assign bank_sum = {1'b0, write_bank} + write_count;

  always_ff @(posedge clk) begin
    for (int r = 0; r < BANK_ROWS; r++) begin
      for (int b = 0; b < 4; b++) begin
        if (bank_write[b] && bank_row[b] == ROW_BITS'(r)) begin
          storage[r][b] <= bank_entry[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_row <= '0;
      write_bank <= '0;
    end else begin
      write_bank <= bank_sum[1:0];
      if (bank_sum[2]) begin
        write_row <= next_row(write_row);
      end
    end
  end

  // READ
  logic [ENTRY_BITS-1:0] head;

  always_comb begin
    head = '0;
    for (int r = 0; r < BANK_ROWS; r++) begin
      for (int b = 0; b < 4; b++) begin
        head = head | ({ENTRY_BITS{read_row == ROW_BITS'(r) && read_bank == 2'(b)}} & storage[r][b]);
      end
    end
  end

  assign send = (held != '0) && (credits != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_row <= '0;
      read_bank <= '0;
    end else if (send) begin
      read_bank <= read_bank + 2'd1;
      if (read_bank == 2'd3) begin
        read_row <= next_row(read_row);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= held + COUNT_BITS'(write_count) - COUNT_BITS'(send);
    end
  end

  // CREDITS
  // A credit that would take the count beyond its reset value is ignored.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(MSG_CREDITS);
    end else if (send && !credit) begin
      credits <= credits - CREDIT_BITS'(1);
    end else if (credit && !send && credits != CREDIT_BITS'(MSG_CREDITS)) begin
      credits <= credits + CREDIT_BITS'(1);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_valid <= 1'b0;
    end else begin
      msg_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      {msg_kind, msg_slot, msg_gen, msg_data[MSG_KEEP_BITS-1:0]} <= head;
    end
  end

  assign msg_data[MSG_DATA_BITS-1:MSG_KEEP_BITS] = '0;

  assign busy = (held != '0) || (reserved_nodes != '0) || msg_valid || (credits != CREDIT_BITS'(MSG_CREDITS));

endmodule
