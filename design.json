{
  "top": "rtu_top",
  "files": ["rtl/rtu_pkg.sv", "rtl/rtu_[!p]*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "rtu_tb",
    "files": ["tb/rtu_tb_pkg.sv", "tb/rtu_tb_sched.sv", "tb/rtu_tb_l1.sv", "tb/rtu_tb_tri.sv", "tb/rtu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload",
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
                 "+test=stress +seed=3"]
  },
  "spec": "doc/plan.rst",
  "model": "model/__init__.py",
  "macros": ["fakeram_256x128", "fakeram7_128x64", "fakeram_256x64", "rtu_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/rtu_top/config.mk", "sdc": ["constraints/rtu_top.sdc"]},
  "goal": {"figure": "bench_node_tests_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
