// Round-robin pick that starts after the last requester taken.
module rtu_round_robin #(
  parameter int N = 6,
  localparam int INDEX_BITS = (N > 1) ? $clog2(N) : 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [N-1:0] request,
  input  logic advance,  // the pick was taken this cycle
  output logic grant_valid,
  output logic [INDEX_BITS-1:0] grant_index,
  output logic [N-1:0] grant_onehot
);

  logic [N-1:0] above_q;  // requesters after the last one taken
  logic [N-1:0] masked;

  assign masked = request & above_q;
  assign grant_valid = |request;

  // PICK
  always_comb begin
    grant_index = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (request[i]) begin
        grant_index = INDEX_BITS'(i);
      end
    end
    if (|masked) begin
      for (int i = N - 1; i >= 0; i--) begin
        if (masked[i]) begin
          grant_index = INDEX_BITS'(i);
        end
      end
    end
  end

  // ONE-HOT PICK
  // The same pick as a mask, for users that select with it directly.
  logic [N-1:0] request_below;
  logic [N-1:0] masked_below;

  always_comb begin
    request_below[0] = 1'b0;
    masked_below[0] = 1'b0;
    for (int i = 1; i < N; i++) begin
      request_below[i] = request_below[i-1] || request[i-1];
      masked_below[i] = masked_below[i-1] || masked[i-1];
    end
  end

  assign grant_onehot = (|masked) ? (masked & ~masked_below) : (request & ~request_below);

  // POINTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_q <= '0;
    end else if (advance && grant_valid) begin
      for (int i = 0; i < N; i++) begin
        above_q[i] <= (i > int'(grant_index));
      end
    end
  end

endmodule
