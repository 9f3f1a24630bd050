// Register queue that returns its entries in the order they were pushed.
module rtu_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,  // a power of two, so that the pointers wrap by themselves
  localparam int POINTER_BITS = $clog2(DEPTH),
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic clk,
  input  logic rst_n,

  // TAIL
  input  logic push,
  input  logic [WIDTH-1:0] push_data,

  // HEAD
  input  logic pop,
  output logic [WIDTH-1:0] head,
  output logic [WIDTH-1:0] head_next,  // the head after this edge
  output logic head_load,              // the head changes at this edge

  output logic [COUNT_BITS-1:0] count,
  output logic empty,
  output logic full
);

  logic [DEPTH-1:0][WIDTH-1:0] entry_q;
  logic [POINTER_BITS-1:0] write_q;
  logic [POINTER_BITS-1:0] read_q;
  logic [COUNT_BITS-1:0] count_q;

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_q <= write_q + 1'b1;
      end
      if (pop) begin
        read_q <= read_q + 1'b1;
      end
      count_q <= count_q + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_q] <= push_data;
    end
  end

  assign head = entry_q[read_q];

  // NEXT HEAD
  // A push into the entry that becomes the head is taken from the tail, so that a registered copy of the head
  // never lags the queue. Both heads that the edge can leave are formed from the pointers alone, and pop chooses
  // between them last: the entry after the head (or the tail's word, if it is written there now) when the head is
  // popped, and the head's own entry (or the tail's word, if the queue was empty) when it is not. The fill queue's
  // pop had selected the read entry through the pointer compare and the read multiplexer of 472 head flops, fifteen
  // levels in the top's global route (top_route_9).
  logic [POINTER_BITS-1:0] read_after;
  logic write_after;  // the tail's word goes into the entry after the head
  logic write_head;   // the tail's word goes into the head's entry, because the queue is empty

  assign read_after = read_q + 1'b1;
  assign write_after = push && (write_q == read_after);
  assign write_head = push && (write_q == read_q);
  assign head_next = pop ? (write_after ? push_data : entry_q[read_after])
                         : (write_head ? push_data : entry_q[read_q]);
  assign head_load = pop || write_head;

  assign count = count_q;
  assign empty = (count_q == '0);
  assign full = (count_q == COUNT_BITS'(DEPTH));

endmodule
