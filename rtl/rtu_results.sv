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
  logic take;
  logic out_valid_q;
  logic [ENTRY_BITS-1:0] out_q;

  // A continuation carries no hit fields, so bits 98:88 are cleared for it.
  assign payload = push_continuation ? {11'd0, push_data[87:0]} : push_data;
  assign push_ready = (count_q != 2'(DEPTH));
  assign take = (count_q != '0) && (!out_valid_q || sched_out_ready);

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

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (!out_valid_q || sched_out_ready) begin
      out_valid_q <= (count_q != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      out_q <= entry_q[read_q];
    end
  end

  assign sched_out_valid = out_valid_q;
  assign sched_out_data = {(128 - ENTRY_BITS)'(0), out_q};
  assign results_idle = (count_q == '0) && !out_valid_q;

endmodule
