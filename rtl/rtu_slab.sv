// Slab intersection of one child: hit flag and entry distance key.
module rtu_slab (
  input  logic [2:0][15:0] entry,    // per axis, bf16
  input  logic [2:0][15:0] leave,    // exit per axis, bf16
  input  logic [15:0] tmin_down_key, // ordering keys of t-min rounded down and up
  input  logic [15:0] tmin_up_key,
  input  logic [15:0] tmax_down_key, // ordering key of t-max rounded down
  input  logic interval_open,        // t-min <= t-max
  output logic hit,
  output logic [15:0] distance_key   // ordering key of the entry distance
);

  logic [2:0][15:0] entry_key;
  logic [2:0][15:0] leave_key;
  logic [2:0] entry_above;           // pairs 0-1, 0-2, 1-2: first key > second
  logic [2:0] leave_below;           // pairs 0-1, 0-2, 1-2: first key < second
  logic [15:0] entry_max;
  logic [15:0] leave_min;

  // ORDERING KEYS
  // An unsigned compare of keys orders the grid values as reals; zeros are always +0 here.
  always_comb begin
    for (int a = 0; a < 3; a++) begin
      entry_key[a] = entry[a][15] ? ~entry[a] : {1'b1, entry[a][14:0]};
      leave_key[a] = leave[a][15] ? ~leave[a] : {1'b1, leave[a][14:0]};
    end
  end

  // LATEST ENTRY AND EARLIEST EXIT
  // The three pairs are compared at once and the winner is picked in one step.
  assign entry_above[0] = entry_key[0] > entry_key[1];
  assign entry_above[1] = entry_key[0] > entry_key[2];
  assign entry_above[2] = entry_key[1] > entry_key[2];
  assign leave_below[0] = leave_key[0] < leave_key[1];
  assign leave_below[1] = leave_key[0] < leave_key[2];
  assign leave_below[2] = leave_key[1] < leave_key[2];

  always_comb begin
    if (entry_above[0] && entry_above[1]) begin
      entry_max = entry_key[0];
    end else if (!entry_above[0] && entry_above[2]) begin
      entry_max = entry_key[1];
    end else begin
      entry_max = entry_key[2];
    end
    if (leave_below[0] && leave_below[1]) begin
      leave_min = leave_key[0];
    end else if (!leave_below[0] && leave_below[2]) begin
      leave_min = leave_key[1];
    end else begin
      leave_min = leave_key[2];
    end
  end

  // HIT AND DISTANCE
  // The exact t-min and t-max compare against grid values through their roundings.
  assign hit = interval_open && (entry_max <= leave_min) && (entry_max <= tmax_down_key) && (tmin_up_key <= leave_min);
  assign distance_key = (tmin_down_key > entry_max) ? tmin_down_key : entry_max;

endmodule
