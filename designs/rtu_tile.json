{
  "top": "rtu_tile",
  "files": [
    "rtl/rtu_pkg.sv",
    "rtl/rtu_tile.sv",
    "rtl/rtu_tile_ctrl.sv",
    "rtl/rtu_ray_file.sv",
    "rtl/rtu_ray_stack.sv",
    "rtl/rtu_msg_queue.sv",
    "rtl/rtu_box_tester.sv",
    "rtl/rtu_offset_scale.sv",
    "rtl/rtu_fp_diff.sv",
    "rtl/rtu_bf16_add.sv",
    "rtl/rtu_bf16_mul.sv",
    "rtl/rtu_bf16_round.sv",
    "rtl/rtu_fp32_round.sv",
    "rtl/rtu_slab.sv",
    "rtl/rtu_child_sort.sv",
    "rtl/rtu_ray_interval.sv",
    "rtl/rtu_float_compare.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rtu_tb",
    "files": [
      "rtl/rtu_bank_arbiter.sv",
      "rtl/rtu_clock_gate.sv",
      "rtl/rtu_command_select.sv",
      "rtl/rtu_dispatch.sv",
      "rtl/rtu_fifo.sv",
      "rtl/rtu_fill_queue.sv",
      "rtl/rtu_hit_return.sv",
      "rtl/rtu_leaf_send.sv",
      "rtl/rtu_message_route.sv",
      "rtl/rtu_miss_queue.sv",
      "rtl/rtu_node_buffer.sv",
      "rtl/rtu_ray_state.sv",
      "rtl/rtu_reciprocal.sv",
      "rtl/rtu_reciprocal_axis.sv",
      "rtl/rtu_reset_pipe.sv",
      "rtl/rtu_results.sv",
      "rtl/rtu_round_robin.sv",
      "rtl/rtu_spill.sv",
      "rtl/rtu_spine_row.sv",
      "rtl/rtu_sram_128x64.sv",
      "rtl/rtu_sram_256x128.sv",
      "rtl/rtu_sram_256x64.sv",
      "rtl/rtu_tile_clocks.sv",
      "rtl/rtu_top.sv",
      "tb/rtu_tb_pkg.sv",
      "tb/rtu_tb_sched.sv",
      "tb/rtu_tb_l1.sv",
      "tb/rtu_tb_tri.sv",
      "tb/rtu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=config",
      "+test=reset",
      "+test=refine",
      "+test=deep",
      "+test=anyhit",
      "+test=edges",
      "+test=conflict",
      "+test=results_backpressure",
      "+test=stress +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/__init__.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rtu_tile/config.mk",
    "sdc": [
      "constraints/rtu_tile.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
