name,figure,value
nadir_demod,bench_cycles,146423
nadir_demod,bench_latency_spread_cycles,1
nadir_demod,bench_mslot_per_s,800.07
nadir_demod,bench_reset_span_cycles,31400
nadir_demod,cell_area_um2,1.02345e+06
nadir_demod,core_area_um2,2.5365e+06
nadir_demod,die_area_um2,5.73983e+06
nadir_demod,excepted_endpoints,982
nadir_demod,exceptions,21
nadir_demod,hold_slack_ns,0.108298
nadir_demod,max_delays_ns,8
nadir_demod,period_ns,9.411
nadir_demod,power_mw,236.524
nadir_demod,setup_slack_ns,0.164671
nadir_demod,synth_cells,58446
nadir_demod,timed_endpoints,76907
nadir_demod,wire_length_um,4.77069e+06
