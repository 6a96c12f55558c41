name,figure,value
gsic,bench_cycles_per_symbol,241.9
gsic,bench_group_turnaround_cycles,67
gsic,cell_area_um2,813613
gsic,core_area_um2,3.41792e+06
gsic,die_area_um2,3.49818e+06
gsic,excepted_endpoints,0
gsic,exceptions,2
gsic,hold_slack_ns,0.080865
gsic,period_ns,12.66
gsic,power_mw,97.2101
gsic,setup_slack_ns,0.068541
gsic,synth_cells,89613
gsic,timed_endpoints,46698
gsic,wire_length_um,4.59317e+06
