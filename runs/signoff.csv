name,figure,value
rtu_tile,bench_cycles,22890
rtu_tile,bench_fill_to_request_cycles,23
rtu_tile,bench_idle_end_ns,6205.5
rtu_tile,bench_idle_start_ns,4205.5
rtu_tile,bench_load_end_ns,3322.5
rtu_tile,bench_load_start_ns,1267.5
rtu_tile,bench_node_tests_per_kcycle,1504
rtu_tile,bench_refine_sweeps,96
rtu_tile,cell_area_um2,9188.01
rtu_tile,core_area_um2,14631.3
rtu_tile,die_area_um2,15158.5
rtu_tile,excepted_endpoints,0
rtu_tile,exceptions,2
rtu_tile,hold_slack_ns,0.002517
rtu_tile,period_ns,1
rtu_tile,power_mw,2.25122
rtu_tile,setup_slack_ns,0.015155
rtu_tile,synth_cells,59405
rtu_tile,timed_endpoints,35478
rtu_tile,wire_length_um,333255
