name,figure,value
bdm_part,bench_sustained_mchip_s,384
bdm_part,cell_area_um2,494943
bdm_part,core_area_um2,1.93349e+06
bdm_part,die_area_um2,1.9966e+06
bdm_part,excepted_endpoints,0
bdm_part,exceptions,4
bdm_part,hold_slack_ns,0.056942
bdm_part,period_ns,8.333
bdm_part,power_mw,41.3801
bdm_part,setup_slack_ns,0.670799
bdm_part,synth_cells,32743
bdm_part,timed_endpoints,14836
bdm_part,wire_length_um,1.5797e+06
bdm_top,bench_sustained_mchip_s,384
bdm_top,cell_area_um2,390201
bdm_top,core_area_um2,9.90817e+06
bdm_top,die_area_um2,9.91133e+06
bdm_top,excepted_endpoints,186
bdm_top,exceptions,17
bdm_top,hold_slack_ns,0.015478
bdm_top,max_delays_ns,37
bdm_top,period_ns,8.333
bdm_top,power_mw,201.262
bdm_top,setup_slack_ns,0.246123
bdm_top,synth_cells,10101
bdm_top,timed_endpoints,16135
bdm_top,wire_length_um,2.01447e+06
