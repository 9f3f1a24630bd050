// Ray register file in flip-flops, with four read ports and two write ports.
module rtu_ray_file
  import rtu_pkg::*;
(
  input  logic                     clk,

  // INSTALL WRITE
  input  logic                     install_first,
  input  logic                     install_second,
  input  logic [SLOT_BITS-1:0]     install_slot,
  input  logic [CMD_DATA_BITS-1:0] install_data,

  // REFINE WRITE
  input  logic                     refine_valid,
  input  logic [SLOT_BITS-1:0]     refine_slot,
  input  logic [31:0]              refine_tmax,
  input  logic [31:0]              refine_primitive,

  // TESTER READ, REGISTERED
  input  logic [SLOT_BITS-1:0]     tester_slot,
  output logic [95:0]              tester_origin,
  output logic [47:0]              tester_inv_dn,
  output logic [47:0]              tester_inv_up,
  output logic [31:0]              tester_tmin,
  output logic [31:0]              tester_tmax,

  // PUSH READ
  input  logic [SLOT_BITS-1:0]     push_slot,
  output logic [31:0]              push_tmax,
  output logic [7:0]               push_flags,
  output logic [31:0]              push_tag,

  // RESPONSE READ
  input  logic [SLOTS-1:0]         response_select,
  output logic [31:0]              response_tmax,
  output logic                     response_has_hit,
  output logic                     response_any_hit,

  // RESULT READ
  input  logic [SLOTS-1:0]         result_select,
  output logic [31:0]              result_tmax,
  output logic                     result_has_hit,
  output logic [31:0]              result_primitive,
  output logic [31:0]              result_tag
);

  // The t-max doubles as the hit distance once a hit is accepted, so no separate distance is kept.
  logic [SLOTS-1:0][95:0] origin;
  logic [SLOTS-1:0][47:0] inv_dn;
  logic [SLOTS-1:0][47:0] inv_up;
  logic [SLOTS-1:0][31:0] tmin;
  logic [SLOTS-1:0][31:0] tmax;
  logic [SLOTS-1:0][31:0] primitive_id;
  logic [SLOTS-1:0]       has_hit;
  logic [SLOTS-1:0][31:0] tag;
  logic [SLOTS-1:0][7:0]  flags;

  // WRITES
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (install_first && install_slot == SLOT_BITS'(s)) begin
        origin[s] <= install_data[95:0];
        tmin[s] <= install_data[127:96];
        flags[s] <= install_data[135:128];
      end

      if (install_second && install_slot == SLOT_BITS'(s)) begin
        inv_dn[s] <= install_data[47:0];
        inv_up[s] <= install_data[95:48];
        tag[s] <= install_data[159:128];
      end

      if (refine_valid && refine_slot == SLOT_BITS'(s)) begin
        tmax[s] <= refine_tmax;
        primitive_id[s] <= refine_primitive;
        has_hit[s] <= 1'b1;
      end else if (install_second && install_slot == SLOT_BITS'(s)) begin
        // A dispatched subnormal t-max is stored as the zero of its sign that it stands for, so that the
        // push cull, the accept compare and the refill keep compare see the value the box tester sees.
        tmax[s] <= (install_data[126:119] == 8'd0) ? {install_data[127], 31'd0} : install_data[127:96];
        has_hit[s] <= 1'b0;
      end
    end
  end

  // TESTER READ
  // Registered so that the tester starts from flip-flops; a refine written in the read cycle is taken
  // instead of the stored t-max, which gives the tester what a read one cycle later would see.
  logic [95:0] tester_origin_d;
  logic [47:0] tester_inv_dn_d;
  logic [47:0] tester_inv_up_d;
  logic [31:0] tester_tmin_d;
  logic [31:0] tester_tmax_d;

  always_comb begin
    tester_origin_d = '0;
    tester_inv_dn_d = '0;
    tester_inv_up_d = '0;
    tester_tmin_d = '0;
    tester_tmax_d = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (tester_slot == SLOT_BITS'(s)) begin
        tester_origin_d = origin[s];
        tester_inv_dn_d = inv_dn[s];
        tester_inv_up_d = inv_up[s];
        tester_tmin_d = tmin[s];
        tester_tmax_d = tmax[s];
      end
    end
    if (refine_valid && refine_slot == tester_slot) begin
      tester_tmax_d = refine_tmax;
    end
  end

  always_ff @(posedge clk) begin
    tester_origin <= tester_origin_d;
    tester_inv_dn <= tester_inv_dn_d;
    tester_inv_up <= tester_inv_up_d;
    tester_tmin <= tester_tmin_d;
    tester_tmax <= tester_tmax_d;
  end

  // PUSH READ
  always_comb begin
    push_tmax = '0;
    push_flags = '0;
    push_tag = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (push_slot == SLOT_BITS'(s)) begin
        push_tmax = tmax[s];
        push_flags = flags[s];
        push_tag = tag[s];
      end
    end
  end

  // RESPONSE READ
  always_comb begin
    response_tmax = '0;
    response_has_hit = 1'b0;
    response_any_hit = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      response_tmax = response_tmax | ({32{response_select[s]}} & tmax[s]);
      response_has_hit = response_has_hit | (response_select[s] & has_hit[s]);
      response_any_hit = response_any_hit | (response_select[s] & flags[s][0]);
    end
  end

  // RESULT READ
  always_comb begin
    result_tmax = '0;
    result_has_hit = 1'b0;
    result_primitive = '0;
    result_tag = '0;
    for (int s = 0; s < SLOTS; s++) begin
      result_tmax = result_tmax | ({32{result_select[s]}} & tmax[s]);
      result_has_hit = result_has_hit | (result_select[s] & has_hit[s]);
      result_primitive = result_primitive | ({32{result_select[s]}} & primitive_id[s]);
      result_tag = result_tag | ({32{result_select[s]}} & tag[s]);
    end
  end

endmodule
