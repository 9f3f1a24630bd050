// Result and continuation queue in front of the scheduler output port.
module rtu_results
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // RESULT AND CONTINUATION MESSAGES
  input  logic push_valid,
  output logic push_ready,
  input  logic push_continuation,
  input  logic [MSG_KEEP_BITS-1:0] push_data,

  // SCHEDULER OUTPUT PORT
  output logic sched_out_valid,
  input  logic sched_out_ready,
  output logic [127:0] sched_out_data,

  output logic results_idle
);

  localparam int DEPTH = 2;
  localparam int ENTRY_BITS = MSG_KEEP_BITS + 1;

  // QUEUE
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry_q;
  logic write_q;
  logic read_q;
  logic [1:0] count_q;
  logic [MSG_KEEP_BITS-1:0] payload;
  logic take;  // the head enters the port stage
  logic out_valid_q;
  logic skid_valid_q;

  // A continuation carries no hit fields, so bits 98:88 are cleared for it.
  assign payload = push_continuation ? {11'd0, push_data[87:0]} : push_data;
  assign push_ready = (count_q != 2'(DEPTH));
  assign take = (count_q != '0) && !skid_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      read_q <= 1'b0;
      count_q <= '0;
    end else begin
      if (push_valid) begin
        write_q <= !write_q;
      end
      if (take) begin
        read_q <= !read_q;
      end
      count_q <= count_q + 2'(push_valid) - 2'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      entry_q[write_q] <= {push_continuation, payload};
    end
  end

  // PORT STAGE
  // Only this stage sees sched_out_ready. A message taken while the port register is held waits in the skid
  // entry, and the queue is not read while the skid entry is full.
  logic [ENTRY_BITS-1:0] head;
  logic [ENTRY_BITS-1:0] skid_q;
  logic [ENTRY_BITS-1:0] out_q;
  logic port_open;

  assign head = entry_q[read_q];
  assign port_open = !out_valid_q || sched_out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (port_open) begin
        out_valid_q <= skid_valid_q || take;
      end
      skid_valid_q <= !port_open && (skid_valid_q || take);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      skid_q <= head;
    end
  end

  always_ff @(posedge clk) begin
    if (port_open && (skid_valid_q || take)) begin
      out_q <= skid_valid_q ? skid_q : head;
    end
  end

  assign sched_out_valid = out_valid_q;
  assign sched_out_data = {(128 - ENTRY_BITS)'(0), out_q};
  assign results_idle = (count_q == '0) && !out_valid_q && !skid_valid_q;

endmodule
