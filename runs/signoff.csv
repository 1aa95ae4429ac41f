name,figure,value
cascavel_pcu,bench_patch_cycles_100,5
cascavel_pcu,bench_patch_cycles_80,4
cascavel_pcu,bench_verdict_cycles,6
cascavel_pcu,cell_area_um2,22484.9
cascavel_pcu,core_area_um2,99681
cascavel_pcu,die_area_um2,101050
cascavel_pcu,excepted_endpoints,19127
cascavel_pcu,exceptions,15
cascavel_pcu,hold_slack_ns,0.002722
cascavel_pcu,max_delays_ns,1.111
cascavel_pcu,period_ns,1.111
cascavel_pcu,power_mw,109.572
cascavel_pcu,setup_slack_ns,0.01009
cascavel_pcu,synth_cells,149167
cascavel_pcu,timed_endpoints,98905
cascavel_pcu,wire_length_um,1.94561e+06
