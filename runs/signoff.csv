name,figure,value
cascavel_pcu,bench_patch_cycles_100,5
cascavel_pcu,bench_patch_cycles_80,4
cascavel_pcu,bench_verdict_cycles,6
cascavel_pcu,cell_area_um2,22301.4
cascavel_pcu,core_area_um2,99681
cascavel_pcu,die_area_um2,101050
cascavel_pcu,excepted_endpoints,308
cascavel_pcu,exceptions,13
cascavel_pcu,hold_slack_ns,-0.46935
cascavel_pcu,max_delays_ns,1.111
cascavel_pcu,period_ns,1.111
cascavel_pcu,power_mw,110.647
cascavel_pcu,setup_slack_ns,-0.899624
cascavel_pcu,synth_cells,149395
cascavel_pcu,timed_endpoints,99073
cascavel_pcu,wire_length_um,2.09152e+06
