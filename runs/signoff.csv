name,figure,value
habanera_mcs,bench_bankgroup_col_pct,94.4
habanera_mcs,bench_col_util_min_pct,80.2
habanera_mcs,bench_idle_latency_cycles,7
habanera_mcs,cell_area_um2,2145.04
habanera_mcs,core_area_um2,95725
habanera_mcs,die_area_um2,99718.4
habanera_mcs,excepted_endpoints,1422
habanera_mcs,exceptions,16
habanera_mcs,hold_slack_ns,0.018982
habanera_mcs,max_delays_ns,1.1428
habanera_mcs,period_ns,1.1428
habanera_mcs,power_mw,158.12
habanera_mcs,setup_slack_ns,0.033397
habanera_mcs,synth_cells,10879
habanera_mcs,timed_endpoints,11008
habanera_mcs,wire_length_um,320507
mcs_channel,bench_bankgroup_col_pct,94.4
mcs_channel,bench_col_util_min_pct,80.2
mcs_channel,bench_idle_latency_cycles,7
mcs_channel,cell_area_um2,4415.77
mcs_channel,core_area_um2,8914.53
mcs_channel,die_area_um2,8968.32
mcs_channel,excepted_endpoints,0
mcs_channel,exceptions,2
mcs_channel,hold_slack_ns,0.009568
mcs_channel,period_ns,1.1428
mcs_channel,power_mw,18.9825
mcs_channel,setup_slack_ns,0.021634
mcs_channel,synth_cells,32903
mcs_channel,timed_endpoints,15796
mcs_channel,wire_length_um,225887
