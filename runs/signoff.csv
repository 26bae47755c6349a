name,figure,value
cmt,bench_recovery_cycles,5
cmt,bench_retired_per_kcycle,3995
cmt,cell_area_um2,6226.81
cmt,core_area_um2,26041
cmt,die_area_um2,27482.7
cmt,excepted_endpoints,17010
cmt,exceptions,16
cmt,hold_slack_ns,0.007768
cmt,max_delays_ns,1.111
cmt,period_ns,1.111
cmt,power_mw,62.4266
cmt,setup_slack_ns,0.114136
cmt,synth_cells,36550
cmt,timed_endpoints,29829
cmt,wire_length_um,465364
cmt_eco,bench_recovery_cycles,5
cmt_eco,bench_retired_per_kcycle,3995
cmt_eco,cell_area_um2,6537.38
cmt_eco,core_area_um2,26041
cmt_eco,die_area_um2,27482.7
cmt_eco,excepted_endpoints,17006
cmt_eco,exceptions,16
cmt_eco,hold_slack_ns,0.010518
cmt_eco,max_delays_ns,1.111
cmt_eco,period_ns,1.111
cmt_eco,power_mw,63.7124
cmt_eco,setup_slack_ns,0.110118
cmt_eco,synth_cells,37102
cmt_eco,timed_endpoints,29829
cmt_eco,wire_length_um,508789
