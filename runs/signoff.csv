name,figure,value
vsu_tile,bench_far_register_cycles,21.2
vsu_tile,bench_first_word_latency,14
vsu_tile,bench_register_cycles,4
vsu_tile,cell_area_um2,7536.87
vsu_tile,core_area_um2,10240.6
vsu_tile,die_area_um2,10682.5
vsu_tile,excepted_endpoints,0
vsu_tile,exceptions,2
vsu_tile,hold_slack_ns,0.00261
vsu_tile,period_ns,0.68
vsu_tile,power_mw,39.7696
vsu_tile,setup_slack_ns,0.014698
vsu_tile,synth_cells,36763
vsu_tile,timed_endpoints,79016
vsu_tile,wire_length_um,407512
