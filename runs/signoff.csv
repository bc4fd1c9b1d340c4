name,figure,value
sbu,bench_coord_rate,0.2417
sbu,bench_cycles,67790
sbu,cell_area_um2,12897.8
sbu,core_area_um2,215341
sbu,die_area_um2,219428
sbu,excepted_endpoints,1364
sbu,exceptions,18
sbu,hold_slack_ns,0.006073
sbu,max_delays_ns,32.499
sbu,period_ns,0.833
sbu,power_mw,626.336
sbu,setup_slack_ns,0
sbu,synth_cells,72428
sbu,timed_endpoints,168149
sbu,wire_length_um,962064
sbu_part,bench_coord_rate,0.2417
sbu_part,bench_cycles,67790
sbu_part,cell_area_um2,12795.7
sbu_part,core_area_um2,36060.4
sbu_part,die_area_um2,36951.6
sbu_part,excepted_endpoints,0
sbu_part,exceptions,6
sbu_part,hold_slack_ns,0.008707
sbu_part,period_ns,0.833
sbu_part,power_mw,132.695
sbu_part,setup_slack_ns,0.015022
sbu_part,synth_cells,79737
sbu_part,timed_endpoints,128607
sbu_part,wire_length_um,632334
