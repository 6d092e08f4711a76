name,figure,value
accum,bench_idle_end_ns,16168
accum,bench_idle_start_ns,14168
accum,bench_volume_cycles,2.12383e+06
accum,cell_area_um2,1993.06
accum,core_area_um2,7776.39
accum,die_area_um2,8163.98
accum,excepted_endpoints,0
accum,exceptions,4
accum,hold_slack_ns,0.007307
accum,period_ns,1
accum,power_mw,53.2442
accum,setup_slack_ns,0.003411
accum,synth_cells,10846
accum,timed_endpoints,11578
accum,wire_length_um,140752
lane,bench_idle_end_ns,16168
lane,bench_idle_start_ns,14168
lane,bench_volume_cycles,2.12383e+06
lane,cell_area_um2,8903
lane,core_area_um2,16740.2
lane,die_area_um2,17304.2
lane,excepted_endpoints,0
lane,exceptions,4
lane,hold_slack_ns,0.012355
lane,period_ns,1
lane,power_mw,56.1104
lane,setup_slack_ns,0.014853
lane,synth_cells,60641
lane,timed_endpoints,29062
lane,wire_length_um,276999
lane_b,bench_idle_end_ns,16168
lane_b,bench_idle_start_ns,14168
lane_b,bench_volume_cycles,2.12383e+06
lane_b,cell_area_um2,8903
lane_b,core_area_um2,16740.2
lane_b,die_area_um2,17304.2
lane_b,excepted_endpoints,0
lane_b,exceptions,4
lane_b,hold_slack_ns,0.012355
lane_b,period_ns,1
lane_b,power_mw,54.2349
lane_b,setup_slack_ns,0.014853
lane_b,synth_cells,60450
lane_b,timed_endpoints,29062
lane_b,wire_length_um,277072
pambiche,bench_idle_end_ns,16168
pambiche,bench_idle_start_ns,14168
pambiche,bench_volume_cycles,2.12383e+06
pambiche,cell_area_um2,2387.93
pambiche,core_area_um2,110761
pambiche,die_area_um2,111521
pambiche,excepted_endpoints,1140
pambiche,exceptions,20
pambiche,hold_slack_ns,0.008735
pambiche,max_delays_ns,6
pambiche,period_ns,1
pambiche,power_mw,289.222
pambiche,setup_slack_ns,0.043802
pambiche,synth_cells,10349
pambiche,timed_endpoints,11634
pambiche,wire_length_um,208098
pambiche_b,bench_idle_end_ns,16168
pambiche_b,bench_idle_start_ns,14168
pambiche_b,bench_volume_cycles,2.12383e+06
pambiche_b,cell_area_um2,2387.93
pambiche_b,core_area_um2,110761
pambiche_b,die_area_um2,111521
pambiche_b,excepted_endpoints,1146
pambiche_b,exceptions,20
pambiche_b,hold_slack_ns,0.008732
pambiche_b,max_delays_ns,6
pambiche_b,period_ns,1
pambiche_b,power_mw,281.72
pambiche_b,setup_slack_ns,0.043802
pambiche_b,synth_cells,10339
pambiche_b,timed_endpoints,11636
pambiche_b,wire_length_um,208306
