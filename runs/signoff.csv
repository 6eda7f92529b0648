name,figure,value
crewel_dsr,bench_chips_per_cycle,1.3333
crewel_dsr,bench_cycles,34451
crewel_dsr,bench_idle_end_ns,27628
crewel_dsr,bench_idle_start_ns,962
crewel_dsr,bench_lr_chips_per_cycle,2
crewel_dsr,bench_min_core_pulse_ns,4.444
crewel_dsr,bench_symbol_words_per_cycle,1
crewel_dsr,bench_workload_end_ns,300513
crewel_dsr,bench_workload_start_ns,6527
crewel_dsr,cell_area_um2,1.09314e+06
crewel_dsr,core_area_um2,6.78812e+06
crewel_dsr,die_area_um2,6.89944e+06
crewel_dsr,excepted_endpoints,5112
crewel_dsr,exceptions,18
crewel_dsr,hold_slack_ns,0.04257
crewel_dsr,max_delays_ns,124.088
crewel_dsr,period_ns,8.889
crewel_dsr,power_mw,305.74
crewel_dsr,setup_slack_ns,0.441652
crewel_dsr,synth_cells,91480
crewel_dsr,timed_endpoints,113394
crewel_dsr,wire_length_um,6.36064e+06
