name,figure,value
nadir_demod,bench_cycles,146423
nadir_demod,bench_latency_spread_cycles,1
nadir_demod,bench_mslot_per_s,800.07
nadir_demod,bench_reset_span_cycles,31400
nadir_demod,cell_area_um2,1.03829e+06
nadir_demod,core_area_um2,2.5365e+06
nadir_demod,die_area_um2,5.73983e+06
nadir_demod,excepted_endpoints,980
nadir_demod,exceptions,21
nadir_demod,hold_slack_ns,0.107492
nadir_demod,max_delays_ns,8
nadir_demod,period_ns,9.411
nadir_demod,power_mw,238.648
nadir_demod,setup_slack_ns,0.176762
nadir_demod,synth_cells,59122
nadir_demod,timed_endpoints,76907
nadir_demod,wire_length_um,4.82409e+06
nadir_demod_bridge_lead,bench_cycles,146423
nadir_demod_bridge_lead,bench_latency_spread_cycles,1
nadir_demod_bridge_lead,bench_mslot_per_s,800.07
nadir_demod_bridge_lead,bench_reset_span_cycles,31400
nadir_demod_bridge_lead,cell_area_um2,1.02347e+06
nadir_demod_bridge_lead,cells_moved_unchanged,-2
nadir_demod_bridge_lead,core_area_um2,2.5365e+06
nadir_demod_bridge_lead,die_area_um2,5.73983e+06
nadir_demod_bridge_lead,excepted_endpoints,982
nadir_demod_bridge_lead,exceptions,21
nadir_demod_bridge_lead,hold_slack_ns,0.108298
nadir_demod_bridge_lead,max_delays_ns,8
nadir_demod_bridge_lead,period_ns,9.411
nadir_demod_bridge_lead,power_mw,236.523
nadir_demod_bridge_lead,setup_slack_ns,0.164317
nadir_demod_bridge_lead,synth_cells,58355
nadir_demod_bridge_lead,timed_endpoints,76907
nadir_demod_bridge_lead,wire_length_um,4.77074e+06
