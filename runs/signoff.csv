name,figure,value
bdm_part,bench_sustained_mchip_s,384
bdm_part,cell_area_um2,491730
bdm_part,core_area_um2,1.92752e+06
bdm_part,die_area_um2,1.99056e+06
bdm_part,excepted_endpoints,0
bdm_part,exceptions,4
bdm_part,hold_slack_ns,0.063653
bdm_part,period_ns,8.333
bdm_part,power_mw,41.7967
bdm_part,setup_slack_ns,0.66554
bdm_part,synth_cells,32596
bdm_part,timed_endpoints,14592
bdm_part,wire_length_um,1.55501e+06
bdm_top,bench_sustained_mchip_s,384
bdm_top,cell_area_um2,374835
bdm_top,core_area_um2,9.88157e+06
bdm_top,die_area_um2,9.88473e+06
bdm_top,excepted_endpoints,184
bdm_top,exceptions,17
bdm_top,hold_slack_ns,0.079101
bdm_top,max_delays_ns,37
bdm_top,period_ns,8.333
bdm_top,power_mw,204.542
bdm_top,setup_slack_ns,0.376236
bdm_top,synth_cells,9842
bdm_top,timed_endpoints,15722
bdm_top,wire_length_um,1.92671e+06
