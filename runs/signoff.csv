name,figure,value
cmt,bench_recovery_cycles,5
cmt,bench_retired_per_kcycle,3995
cmt,cell_area_um2,6489.65
cmt,core_area_um2,26041
cmt,die_area_um2,27482.7
cmt,excepted_endpoints,17010
cmt,exceptions,16
cmt,hold_slack_ns,0.010726
cmt,max_delays_ns,1.111
cmt,period_ns,1.111
cmt,power_mw,63.5677
cmt,setup_slack_ns,0.114876
cmt,synth_cells,36873
cmt,timed_endpoints,29829
cmt,wire_length_um,500758
