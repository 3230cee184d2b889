name,figure,value
coypu_demod,bench_cycles_per_aline,128
coypu_demod,bench_latency_cycles,302
coypu_demod,bench_workload_from_ns,116263
coypu_demod,bench_workload_to_ns,143781
coypu_demod,cell_area_um2,2.40837e+06
coypu_demod,core_area_um2,4.84044e+06
coypu_demod,die_area_um2,5.48058e+06
coypu_demod,excepted_endpoints,1008
coypu_demod,exceptions,18
coypu_demod,hold_slack_ns,0.12143
coypu_demod,latency_spread_cycles,0
coypu_demod,max_delays_ns,51.25
coypu_demod,period_ns,6.25
coypu_demod,power_mw,400.651
coypu_demod,setup_slack_ns,0.348276
coypu_demod,synth_cells,134565
coypu_demod,timed_endpoints,73700
coypu_demod,wire_length_um,6.18397e+06
coypu_demod_rolloff,bench_cycles_per_aline,128
coypu_demod_rolloff,bench_latency_cycles,302
coypu_demod_rolloff,bench_rolloff_from_ns,249763
coypu_demod_rolloff,bench_rolloff_to_ns,267681
coypu_demod_rolloff,bench_workload_from_ns,116263
coypu_demod_rolloff,bench_workload_to_ns,143781
coypu_demod_rolloff,cell_area_um2,2.58219e+06
coypu_demod_rolloff,core_area_um2,4.84044e+06
coypu_demod_rolloff,die_area_um2,5.48058e+06
coypu_demod_rolloff,die_aspect_ratio,1.98124
coypu_demod_rolloff,excepted_endpoints,3060
coypu_demod_rolloff,exceptions,18
coypu_demod_rolloff,hold_slack_ns,0.091655
coypu_demod_rolloff,latency_spread_cycles,0
coypu_demod_rolloff,max_delays_ns,51.25
coypu_demod_rolloff,period_ns,6.25
coypu_demod_rolloff,power_mw,395.837
coypu_demod_rolloff,setup_slack_ns,0.226259
coypu_demod_rolloff,synth_cells,149419
coypu_demod_rolloff,timed_endpoints,77748
coypu_demod_rolloff,wire_length_um,6.68242e+06
