name,figure,value
fgu,bench_issue_to_completion_cycles,8
fgu,bench_ops_per_kcycle,1000
fgu,bench_steady_from_ns,209
fgu,bench_steady_to_ns,5147
fgu,cell_area_um2,4935.56
fgu,core_area_um2,10445.2
fgu,die_area_um2,11371.5
fgu,excepted_endpoints,894
fgu,exceptions,20
fgu,hold_slack_ns,0.009618
fgu,max_delays_ns,1.176
fgu,period_ns,1.176
fgu,power_mw,28.392
fgu,setup_slack_ns,0.021205
fgu,synth_cells,35190
fgu,timed_endpoints,14822
fgu,wire_length_um,273771
fgu-eco1,bench_issue_to_completion_cycles,8
fgu-eco1,bench_ops_per_kcycle,1000
fgu-eco1,bench_steady_from_ns,209
fgu-eco1,bench_steady_to_ns,5147
fgu-eco1,cell_area_um2,4939.89
fgu-eco1,core_area_um2,10445.2
fgu-eco1,die_area_um2,11371.5
fgu-eco1,excepted_endpoints,894
fgu-eco1,exceptions,20
fgu-eco1,hold_slack_ns,0.009722
fgu-eco1,max_delays_ns,1.176
fgu-eco1,period_ns,1.176
fgu-eco1,power_mw,28.4053
fgu-eco1,setup_slack_ns,0.021144
fgu-eco1,synth_cells,35237
fgu-eco1,timed_endpoints,14834
fgu-eco1,wire_length_um,274907
fgu-eco2,bench_issue_to_completion_cycles,8
fgu-eco2,bench_ops_per_kcycle,1000
fgu-eco2,bench_steady_from_ns,209
fgu-eco2,bench_steady_to_ns,5147
fgu-eco2,cell_area_um2,4939.85
fgu-eco2,core_area_um2,10445.2
fgu-eco2,die_area_um2,11371.5
fgu-eco2,excepted_endpoints,894
fgu-eco2,exceptions,20
fgu-eco2,hold_slack_ns,0.009727
fgu-eco2,max_delays_ns,1.176
fgu-eco2,period_ns,1.176
fgu-eco2,power_mw,28.4047
fgu-eco2,setup_slack_ns,0.021144
fgu-eco2,synth_cells,35238
fgu-eco2,timed_endpoints,14834
fgu-eco2,wire_length_um,274887
fgu-eco3,bench_issue_to_completion_cycles,8
fgu-eco3,bench_ops_per_kcycle,1000
fgu-eco3,bench_steady_from_ns,209
fgu-eco3,bench_steady_to_ns,5147
fgu-eco3,cell_area_um2,4940.13
fgu-eco3,core_area_um2,10445.2
fgu-eco3,die_area_um2,11371.5
fgu-eco3,excepted_endpoints,894
fgu-eco3,exceptions,20
fgu-eco3,hold_slack_ns,0.009729
fgu-eco3,max_delays_ns,1.176
fgu-eco3,period_ns,1.176
fgu-eco3,power_mw,28.4369
fgu-eco3,setup_slack_ns,0.021144
fgu-eco3,synth_cells,35233
fgu-eco3,timed_endpoints,14838
fgu-eco3,wire_length_um,274930
