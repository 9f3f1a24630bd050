// Scheduler beats, configuration, tile and slot choice, and ray install.
module rtu_dispatch
  import rtu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic tiles_ready,

  // SCHEDULER INPUT
  input  logic sched_in_valid,
  output logic sched_in_ready,
  input  logic [255:0] sched_in_data,

  // CONFIGURATION
  input  logic block_drained,  // registered, every other unit and tile empty
  output logic [41:0] node_base,
  output logic [41-NODE_BITS:0] node_base_high_next,  // node base bits 41:24 plus one
  output logic [1:0] cull_modes,
  output logic clear_valid,  // node base changed, in the cycle after it took effect

  // SLOTS
  input  logic free_valid,
  input  logic [TILE_BITS-1:0] free_tile,
  input  logic [SLOT_BITS-1:0] free_slot,
  output logic [TILES-1:0] tile_reserved,

  // RAY STATE WRITE
  output logic state_write_request,
  input  logic state_write_grant,
  output logic [TILE_BITS+SLOT_BITS-1:0] state_write_address,
  output logic [RAY_STATE_BITS-1:0] state_write_data,

  // INSTALL
  output logic install_valid,   // first beat waits for a row bus
  output logic install_second,  // second beat, taken this cycle
  input  logic install_grant,
  output logic install_row,
  output logic [ROW_INDEX_BITS-1:0] install_index,
  output logic [SLOT_BITS-1:0] install_slot,
  output logic [CMD_DATA_BITS-1:0] install_data
);

  localparam int RAYS = 2;  // ray registers, each with its own reciprocal
  localparam int FAR_TILES = ROW_TILES / 2;  // west tiles of a row, fed by the command bus's far-half register

  localparam logic [2:0] EMPTY = 3'd0;
  localparam logic [2:0] FIRST = 3'd1;
  localparam logic [2:0] WAIT = 3'd2;    // reciprocal running
  localparam logic [2:0] DONE = 3'd3;    // inverse known, waiting for a slot
  localparam logic [2:0] PLACED = 3'd4;  // ray state written, tile clock enable rising
  localparam logic [2:0] WAKE = 3'd5;
  localparam logic [2:0] READY = 3'd6;
  localparam logic [2:0] SECOND = 3'd7;

  // PORT REGISTER
  logic beat_valid_q;
  logic [255:0] beat_q;
  logic ready_q;
  logic beat_push;
  logic beat_consume;
  logic [1:0] beat_kind;

  assign beat_push = sched_in_valid && ready_q;
  assign beat_kind = beat_q[1:0];
  assign sched_in_ready = ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= beat_push || (beat_valid_q && !beat_consume);
    end
  end

  // The ready register is cleared by tiles_ready rather than by the reset, so that it can rise in
  // the last reset cycle and the first beat moves at the first edge out of reset.
  always_ff @(posedge clk) begin
    ready_q <= tiles_ready && !beat_push && !(beat_valid_q && !beat_consume);
  end

  always_ff @(posedge clk) begin
    if (beat_push) begin
      beat_q <= sched_in_data;
    end
  end

  // RAY REGISTERS
  logic [RAYS-1:0][2:0] state_q;
  logic [RAYS-1:0][95:0] origin_q;
  logic [RAYS-1:0][95:0] direction_q;
  logic [RAYS-1:0][31:0] tmin_q;
  logic [RAYS-1:0][NODE_BITS-1:0] root_q;
  logic [RAYS-1:0][7:0] flags_q;
  logic [RAYS-1:0][31:0] tmax_q;
  logic [RAYS-1:0][31:0] tag_q;
  logic [RAYS-1:0] row_q;
  logic [RAYS-1:0][ROW_INDEX_BITS-1:0] index_q;
  logic [RAYS-1:0][SLOT_BITS-1:0] slot_q;

  logic assembling_q;  // a first beat waits for its second
  logic assemble_index_q;

  // CONFIGURATION REGISTERS
  logic [41:0] node_base_q;
  logic [41-NODE_BITS:0] node_base_high_next_q;
  logic [1:0] cull_q;
  logic [1:0] policy_q;
  logic clear_q;

  // SLOT TRACKING
  logic [TILES*SLOTS-1:0] active_q;
  logic slots_idle;

  // BEAT DECODE
  logic empty_found;
  logic empty_index;
  logic all_empty;
  logic load_first;
  logic load_index;
  logic load_second;
  logic drop_first;
  logic apply_config;

  always_comb begin
    empty_found = 1'b0;
    empty_index = 1'b0;
    for (int r = RAYS - 1; r >= 0; r--) begin
      if (state_q[r] == EMPTY) begin
        empty_found = 1'b1;
        empty_index = r[0];
      end
    end
  end

  always_comb begin
    all_empty = 1'b1;
    for (int r = 0; r < RAYS; r++) begin
      if (state_q[r] != EMPTY) begin
        all_empty = 1'b0;
      end
    end
  end

  always_comb begin
    beat_consume = 1'b0;
    load_first = 1'b0;
    load_index = assemble_index_q;
    load_second = 1'b0;
    drop_first = 1'b0;
    apply_config = 1'b0;
    if (beat_valid_q) begin
      case (beat_kind)
        2'd0: begin
          if (assembling_q) begin
            load_first = 1'b1;
            beat_consume = 1'b1;
          end else if (empty_found) begin
            load_first = 1'b1;
            load_index = empty_index;
            beat_consume = 1'b1;
          end
        end
        2'd1: begin
          load_second = assembling_q;
          beat_consume = 1'b1;
        end
        2'd2: begin
          if (assembling_q) begin
            drop_first = 1'b1;
          end else if (block_drained && all_empty && slots_idle) begin
            apply_config = 1'b1;
            beat_consume = 1'b1;
          end
        end
        default: begin
          drop_first = assembling_q;
          beat_consume = 1'b1;
        end
      endcase
    end
  end

  // TILE AND SLOT CHOICE
  logic [TILES-1:0] tile_has_free;
  logic any_free;
  logic [TILE_BITS-1:0] chosen_tile;
  logic [TILES-1:0] chosen_mask;
  logic [SLOT_BITS-1:0] chosen_slot;
  logic [TILES-1:0][SLOT_BITS-1:0] first_free;

  // The lowest free slot of every tile is found alongside the tile choice, which then only selects it.
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      tile_has_free[t] = !(&active_q[t*SLOTS +: SLOTS]);
      tile_reserved[t] = |active_q[t*SLOTS +: SLOTS];
      first_free[t] = '0;
      for (int s = SLOTS - 1; s >= 0; s--) begin
        if (!active_q[t*SLOTS + s]) begin
          first_free[t] = SLOT_BITS'(s);
        end
      end
    end
  end

  assign slots_idle = !(|active_q);

  rtu_round_robin #(
    .N(TILES)
  ) u_tile_choice (
    .clk(clk),
    .rst_n(rst_n),
    .request(tile_has_free),
    .advance(state_write_grant),
    .grant_valid(any_free),
    .grant_index(chosen_tile),
    .grant_onehot(chosen_mask)
  );

  always_comb begin
    chosen_slot = '0;
    for (int t = 0; t < TILES; t++) begin
      chosen_slot = chosen_slot | (first_free[t] & {SLOT_BITS{chosen_mask[t]}});
    end
  end

  // RECIPROCAL
  // A ray register's reciprocal starts with its second beat. It is always idle then, because the
  // register left its previous ray only after that ray's reciprocal was done.
  logic [RAYS-1:0] reciprocal_start;
  logic [RAYS-1:0] reciprocal_done;
  logic [RAYS-1:0][47:0] inverse_down;
  logic [RAYS-1:0][47:0] inverse_up;

  always_comb begin
    for (int r = 0; r < RAYS; r++) begin
      reciprocal_start[r] = load_second && (assemble_index_q == r[0]);
    end
  end

  for (genvar r = 0; r < RAYS; r++) begin : g_reciprocal
    rtu_reciprocal u_reciprocal (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(reciprocal_start[r]),
      .in_ready(),
      .in_dir(direction_q[r]),
      .out_valid(reciprocal_done[r]),
      .out_inv_dn(inverse_down[r]),
      .out_inv_up(inverse_up[r])
    );
  end

  // SLOT CHOICE AND RAY-STATE WRITE
  logic done_found;
  logic done_index;
  logic [RAYS-1:0] place;

  always_comb begin
    done_found = 1'b0;
    done_index = 1'b0;
    for (int r = RAYS - 1; r >= 0; r--) begin
      if (state_q[r] == DONE) begin
        done_found = 1'b1;
        done_index = r[0];
      end
    end
  end

  assign state_write_request = done_found && any_free;
  assign state_write_address = {chosen_tile, chosen_slot};
  assign state_write_data = {tmax_q[done_index], tmin_q[done_index], direction_q[done_index], origin_q[done_index]};

  always_comb begin
    for (int r = 0; r < RAYS; r++) begin
      place[r] = state_write_grant && (done_index == r[0]);
    end
  end

  // INSTALL
  logic second_found;
  logic ready_found;
  logic install_ray;
  logic any_hit;
  logic [7:0] install_flags;

  always_comb begin
    second_found = 1'b0;
    ready_found = 1'b0;
    install_ray = 1'b0;
    for (int r = RAYS - 1; r >= 0; r--) begin
      if (state_q[r] == READY) begin
        ready_found = 1'b1;
        install_ray = r[0];
      end
    end
    for (int r = RAYS - 1; r >= 0; r--) begin
      if (state_q[r] == SECOND) begin
        second_found = 1'b1;
        install_ray = r[0];
      end
    end
  end

  // Policy 1 sets the flag on every ray, policy 2 on none, 0 and 3 follow the ray's own flag.
  assign any_hit = (policy_q == 2'd1) || ((policy_q != 2'd2) && flags_q[install_ray][0]);
  assign install_flags = {flags_q[install_ray][7:1], any_hit};

  assign install_second = second_found;
  assign install_valid = ready_found && !second_found;
  assign install_row = row_q[install_ray];
  assign install_index = index_q[install_ray];
  assign install_slot = slot_q[install_ray];

  always_comb begin
    if (second_found) begin
      install_data = {tag_q[install_ray], tmax_q[install_ray], inverse_up[install_ray], inverse_down[install_ray]};
    end else begin
      install_data = {root_q[install_ray], install_flags, tmin_q[install_ray], origin_q[install_ray]};
    end
  end

  // RAY REGISTER STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= '0;
      assembling_q <= 1'b0;
      assemble_index_q <= 1'b0;
    end else begin
      if (load_first) begin
        assembling_q <= 1'b1;
        assemble_index_q <= load_index;
      end else if (load_second || drop_first) begin
        assembling_q <= 1'b0;
      end
      for (int r = 0; r < RAYS; r++) begin
        case (state_q[r])
          EMPTY: begin
            if (load_first && load_index == r[0]) begin
              state_q[r] <= FIRST;
            end
          end
          FIRST: begin
            if (reciprocal_start[r]) begin
              state_q[r] <= WAIT;
            end else if (drop_first && assemble_index_q == r[0]) begin
              state_q[r] <= EMPTY;
            end
          end
          WAIT: begin
            if (reciprocal_done[r]) begin
              state_q[r] <= DONE;
            end
          end
          DONE: begin
            if (place[r]) begin
              state_q[r] <= PLACED;
            end
          end
          // The tile's clock enable is registered after the slot is taken, and it must be high two
          // cycles before the install reaches the tile, so the first beat waits two cycles here. It
          // waits one cycle for a west tile, since the far-half register delays the install by one.
          PLACED: begin
            state_q[r] <= (index_q[r] < ROW_INDEX_BITS'(FAR_TILES)) ? READY : WAKE;
          end
          WAKE: begin
            state_q[r] <= READY;
          end
          READY: begin
            if (install_grant && install_ray == r[0]) begin
              state_q[r] <= SECOND;
            end
          end
          default: begin
            state_q[r] <= EMPTY;
          end
        endcase
      end
    end
  end

  // RAY REGISTER FIELDS
  always_ff @(posedge clk) begin
    for (int r = 0; r < RAYS; r++) begin
      if (load_first && load_index == r[0]) begin
        origin_q[r] <= beat_q[103:8];
        direction_q[r] <= beat_q[199:104];
        tmin_q[r] <= beat_q[231:200];
        root_q[r] <= beat_q[255:232];
      end
      if (load_second && assemble_index_q == r[0]) begin
        flags_q[r] <= beat_q[15:8];
        tmax_q[r] <= beat_q[47:16];
        tag_q[r] <= beat_q[79:48];
      end
      if (place[r]) begin
        row_q[r] <= (chosen_tile >= TILE_BITS'(ROW_TILES));
        index_q[r] <= (chosen_tile >= TILE_BITS'(ROW_TILES)) ? ROW_INDEX_BITS'(chosen_tile - TILE_BITS'(ROW_TILES))
                                                             : ROW_INDEX_BITS'(chosen_tile);
        slot_q[r] <= chosen_slot;
      end
    end
  end

  // ACTIVE SLOTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= '0;
    end else begin
      if (state_write_grant) begin
        active_q[int'(chosen_tile)*SLOTS + int'(chosen_slot)] <= 1'b1;
      end
      if (free_valid) begin
        active_q[int'(free_tile)*SLOTS + int'(free_slot)] <= 1'b0;
      end
    end
  end

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_base_q <= '0;
      node_base_high_next_q <= (42-NODE_BITS)'(1);
      cull_q <= '0;
      policy_q <= '0;
      clear_q <= 1'b0;
    end else begin
      clear_q <= apply_config && (beat_q[49:8] != node_base_q);
      if (apply_config) begin
        node_base_q <= beat_q[49:8];
        node_base_high_next_q <= beat_q[49:8+NODE_BITS] + 1'b1;
        cull_q <= beat_q[51:50];
        policy_q <= beat_q[53:52];
      end
    end
  end

  assign node_base = node_base_q;
  assign node_base_high_next = node_base_high_next_q;
  assign cull_modes = cull_q;
  assign clear_valid = clear_q;

endmodule
