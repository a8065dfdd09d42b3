name,figure,value
stb_lane,bench_flash_cycles,256
stb_lane,cell_area_um2,2741.86
stb_lane,core_area_um2,4194.01
stb_lane,die_area_um2,4368
stb_lane,excepted_endpoints,616
stb_lane,exceptions,12
stb_lane,hold_slack_ns,0.004943
stb_lane,max_delays_ns,1.45
stb_lane,period_ns,1
stb_lane,power_mw,3.16698
stb_lane,setup_slack_ns,0.041543
stb_lane,synth_cells,16465
stb_lane,timed_endpoints,15130
stb_lane,wire_length_um,134989
stb_top,bench_flash_cycles,256
stb_top,cell_area_um2,2820.27
stb_top,core_area_um2,40301.8
stb_top,die_area_um2,40884.5
stb_top,excepted_endpoints,2936
stb_top,exceptions,30
stb_top,hold_slack_ns,0.005307
stb_top,max_delays_ns,0.95
stb_top,period_ns,1
stb_top,power_mw,73.5496
stb_top,setup_slack_ns,0.033146
stb_top,synth_cells,10391
stb_top,timed_endpoints,16858
stb_top,wire_length_um,201585
