name,figure,value
coypu_demod,bench_cycles_per_aline,128
coypu_demod,bench_latency_cycles,302
coypu_demod,bench_workload_from_ns,116263
coypu_demod,bench_workload_to_ns,143781
coypu_demod,cell_area_um2,2.36932e+06
coypu_demod,core_area_um2,4.84044e+06
coypu_demod,die_area_um2,5.48058e+06
coypu_demod,die_aspect_ratio,1.98124
coypu_demod,excepted_endpoints,1012
coypu_demod,exceptions,18
coypu_demod,hold_slack_ns,0.097607
coypu_demod,latency_spread_cycles,0
coypu_demod,max_delays_ns,51.25
coypu_demod,period_ns,6.25
coypu_demod,power_mw,383.136
coypu_demod,setup_slack_ns,0.382101
coypu_demod,synth_cells,134018
coypu_demod,timed_endpoints,73612
coypu_demod,wire_length_um,6.11733e+06
coypu_demod_rolloff,bench_cycles_per_aline,128
coypu_demod_rolloff,bench_latency_cycles,302
coypu_demod_rolloff,bench_rolloff_from_ns,249763
coypu_demod_rolloff,bench_rolloff_to_ns,267681
coypu_demod_rolloff,bench_workload_from_ns,116263
coypu_demod_rolloff,bench_workload_to_ns,143781
coypu_demod_rolloff,cell_area_um2,2.60095e+06
coypu_demod_rolloff,core_area_um2,4.84044e+06
coypu_demod_rolloff,die_area_um2,5.48058e+06
coypu_demod_rolloff,die_aspect_ratio,1.98124
coypu_demod_rolloff,excepted_endpoints,3064
coypu_demod_rolloff,exceptions,18
coypu_demod_rolloff,hold_slack_ns,0.090159
coypu_demod_rolloff,latency_spread_cycles,0
coypu_demod_rolloff,max_delays_ns,51.25
coypu_demod_rolloff,period_ns,6.25
coypu_demod_rolloff,power_mw,388.074
coypu_demod_rolloff,setup_slack_ns,0.346922
coypu_demod_rolloff,synth_cells,150904
coypu_demod_rolloff,timed_endpoints,77659
coypu_demod_rolloff,wire_length_um,6.59843e+06
coypu_demod_rolloff_175,bench_cycles_per_aline,128
coypu_demod_rolloff_175,bench_latency_cycles,302
coypu_demod_rolloff_175,bench_rolloff_from_ns,249759
coypu_demod_rolloff_175,bench_rolloff_to_ns,266141
coypu_demod_rolloff_175,bench_workload_from_ns,116263
coypu_demod_rolloff_175,bench_workload_to_ns,141422
coypu_demod_rolloff_175,cell_area_um2,2.69062e+06
coypu_demod_rolloff_175,core_area_um2,4.84044e+06
coypu_demod_rolloff_175,die_area_um2,5.48058e+06
coypu_demod_rolloff_175,die_aspect_ratio,1.98124
coypu_demod_rolloff_175,excepted_endpoints,508
coypu_demod_rolloff_175,exceptions,19
coypu_demod_rolloff_175,hold_slack_ns,0.08145
coypu_demod_rolloff_175,latency_spread_cycles,0
coypu_demod_rolloff_175,max_delays_ns,55.428
coypu_demod_rolloff_175,period_ns,5.714
coypu_demod_rolloff_175,power_mw,435.364
coypu_demod_rolloff_175,setup_slack_ns,0.114809
coypu_demod_rolloff_175,synth_cells,148570
coypu_demod_rolloff_175,timed_endpoints,82725
coypu_demod_rolloff_175,wire_length_um,6.59659e+06
coypu_demod_rolloff_175_eco2,bench_cycles_per_aline,128
coypu_demod_rolloff_175_eco2,bench_latency_cycles,302
coypu_demod_rolloff_175_eco2,bench_rolloff_from_ns,249759
coypu_demod_rolloff_175_eco2,bench_rolloff_to_ns,266141
coypu_demod_rolloff_175_eco2,bench_workload_from_ns,116263
coypu_demod_rolloff_175_eco2,bench_workload_to_ns,141422
coypu_demod_rolloff_175_eco2,cell_area_um2,2.70438e+06
coypu_demod_rolloff_175_eco2,core_area_um2,4.84044e+06
coypu_demod_rolloff_175_eco2,die_area_um2,5.48058e+06
coypu_demod_rolloff_175_eco2,die_aspect_ratio,1.98124
coypu_demod_rolloff_175_eco2,excepted_endpoints,508
coypu_demod_rolloff_175_eco2,exceptions,19
coypu_demod_rolloff_175_eco2,hold_slack_ns,0.113589
coypu_demod_rolloff_175_eco2,latency_spread_cycles,0
coypu_demod_rolloff_175_eco2,max_delays_ns,55.428
coypu_demod_rolloff_175_eco2,period_ns,5.714
coypu_demod_rolloff_175_eco2,power_mw,438.941
coypu_demod_rolloff_175_eco2,setup_slack_ns,0.264411
coypu_demod_rolloff_175_eco2,synth_cells,149483
coypu_demod_rolloff_175_eco2,timed_endpoints,82730
coypu_demod_rolloff_175_eco2,wire_length_um,6.65165e+06
coypu_demod_rolloff_compact,bench_cycles_per_aline,128
coypu_demod_rolloff_compact,bench_latency_cycles,302
coypu_demod_rolloff_compact,bench_rolloff_from_ns,249763
coypu_demod_rolloff_compact,bench_rolloff_to_ns,267681
coypu_demod_rolloff_compact,bench_workload_from_ns,116263
coypu_demod_rolloff_compact,bench_workload_to_ns,143781
coypu_demod_rolloff_compact,cell_area_um2,2.56212e+06
coypu_demod_rolloff_compact,core_area_um2,4.33288e+06
coypu_demod_rolloff_compact,die_area_um2,4.96989e+06
coypu_demod_rolloff_compact,die_aspect_ratio,2.18483
coypu_demod_rolloff_compact,excepted_endpoints,3064
coypu_demod_rolloff_compact,exceptions,18
coypu_demod_rolloff_compact,hold_slack_ns,0.064307
coypu_demod_rolloff_compact,latency_spread_cycles,0
coypu_demod_rolloff_compact,max_delays_ns,51.25
coypu_demod_rolloff_compact,period_ns,6.25
coypu_demod_rolloff_compact,power_mw,382.185
coypu_demod_rolloff_compact,setup_slack_ns,0.20173
coypu_demod_rolloff_compact,synth_cells,150461
coypu_demod_rolloff_compact,timed_endpoints,77659
coypu_demod_rolloff_compact,wire_length_um,6.437e+06
coypu_demod_rolloff_eco1,bench_cycles_per_aline,128
coypu_demod_rolloff_eco1,bench_latency_cycles,302
coypu_demod_rolloff_eco1,bench_rolloff_from_ns,249763
coypu_demod_rolloff_eco1,bench_rolloff_to_ns,267681
coypu_demod_rolloff_eco1,bench_workload_from_ns,116263
coypu_demod_rolloff_eco1,bench_workload_to_ns,143781
coypu_demod_rolloff_eco1,cell_area_um2,2.56833e+06
coypu_demod_rolloff_eco1,core_area_um2,4.84044e+06
coypu_demod_rolloff_eco1,die_area_um2,5.48058e+06
coypu_demod_rolloff_eco1,die_aspect_ratio,1.98124
coypu_demod_rolloff_eco1,excepted_endpoints,3064
coypu_demod_rolloff_eco1,exceptions,18
coypu_demod_rolloff_eco1,hold_slack_ns,0.088191
coypu_demod_rolloff_eco1,latency_spread_cycles,0
coypu_demod_rolloff_eco1,max_delays_ns,51.25
coypu_demod_rolloff_eco1,period_ns,6.25
coypu_demod_rolloff_eco1,power_mw,386.636
coypu_demod_rolloff_eco1,setup_slack_ns,0.403937
coypu_demod_rolloff_eco1,synth_cells,150461
coypu_demod_rolloff_eco1,timed_endpoints,77659
coypu_demod_rolloff_eco1,wire_length_um,6.69929e+06
