name,figure,value
scilla_vsu,bench_boundary_latency,13
scilla_vsu,bench_far_register_cycles,22.5
scilla_vsu,bench_first_word_latency,14
scilla_vsu,bench_group_register_cycles,4
scilla_vsu,bench_register_cycles,4
scilla_vsu,cell_area_um2,11918.3
scilla_vsu,core_area_um2,258161
scilla_vsu,die_area_um2,258436
scilla_vsu,excepted_endpoints,476
scilla_vsu,exceptions,18
scilla_vsu,hold_slack_ns,-0.021025
scilla_vsu,max_delays_ns,5.68
scilla_vsu,period_ns,0.68
scilla_vsu,power_mw,353.787
scilla_vsu,setup_slack_ns,-0.147973
scilla_vsu,synth_cells,9176
scilla_vsu,timed_endpoints,86836
scilla_vsu,wire_length_um,2.13731e+06
vsu_tile,bench_boundary_latency,13
vsu_tile,bench_far_register_cycles,22.5
vsu_tile,bench_first_word_latency,14
vsu_tile,bench_group_register_cycles,4
vsu_tile,bench_register_cycles,4
vsu_tile,cell_area_um2,7692.55
vsu_tile,core_area_um2,10405.2
vsu_tile,die_area_um2,10850.6
vsu_tile,excepted_endpoints,0
vsu_tile,exceptions,2
vsu_tile,hold_slack_ns,0.002084
vsu_tile,period_ns,0.68
vsu_tile,power_mw,39.7353
vsu_tile,setup_slack_ns,0.023621
vsu_tile,synth_cells,37621
vsu_tile,timed_endpoints,79135
vsu_tile,wire_length_um,409785
