name,figure,value
gsic,bench_cycles_per_symbol,241.9
gsic,bench_group_turnaround_cycles,67
gsic,cell_area_um2,807775
gsic,core_area_um2,3.35272e+06
gsic,die_area_um2,3.4322e+06
gsic,excepted_endpoints,0
gsic,exceptions,2
gsic,hold_slack_ns,-0.075201
gsic,period_ns,12.66
gsic,power_mw,97.8825
gsic,setup_slack_ns,-0.622164
gsic,synth_cells,89823
gsic,timed_endpoints,46676
gsic,wire_length_um,4.38916e+06
