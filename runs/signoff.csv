name,figure,value
accum,bench_idle_end_ns,16168
accum,bench_idle_start_ns,14168
accum,bench_volume_cycles,2.12383e+06
accum,cell_area_um2,1977.28
accum,core_area_um2,8436.45
accum,die_area_um2,8840.73
accum,excepted_endpoints,0
accum,exceptions,4
accum,hold_slack_ns,0.010002
accum,period_ns,1
accum,power_mw,53.0268
accum,setup_slack_ns,0.027766
accum,synth_cells,10846
accum,timed_endpoints,11578
accum,wire_length_um,133573
lane,bench_idle_end_ns,16168
lane,bench_idle_start_ns,14168
lane,bench_volume_cycles,2.12383e+06
lane,cell_area_um2,8783.66
lane,core_area_um2,16165.7
lane,die_area_um2,16720.1
lane,excepted_endpoints,0
lane,exceptions,4
lane,hold_slack_ns,0.009851
lane,period_ns,1
lane,power_mw,96.1224
lane,setup_slack_ns,0.009614
lane,synth_cells,58527
lane,timed_endpoints,28798
lane,wire_length_um,267779
