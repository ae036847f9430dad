name,figure,value
mtf_core,bench_candidate_cycles,3.998
mtf_core,bench_idle_end_ns,94558.1
mtf_core,bench_idle_start_ns,653.8
mtf_core,bench_saturated_end_ns,136824
mtf_core,bench_saturated_start_ns,68584.3
mtf_core,cell_area_um2,2.61582e+06
mtf_core,core_area_um2,6.24313e+06
mtf_core,die_area_um2,6.35411e+06
mtf_core,excepted_endpoints,360
mtf_core,exceptions,16
mtf_core,hold_slack_ns,0.098781
mtf_core,max_delays_ns,8.316
mtf_core,period_ns,8.316
mtf_core,power_mw,56.375
mtf_core,setup_slack_ns,0.103893
mtf_core,synth_cells,231606
mtf_core,timed_endpoints,88035
mtf_core,wire_length_um,1.38711e+07
mtf_core_eco,bench_candidate_cycles,3.998
mtf_core_eco,bench_idle_end_ns,94558.1
mtf_core_eco,bench_idle_start_ns,653.8
mtf_core_eco,bench_saturated_end_ns,136824
mtf_core_eco,bench_saturated_start_ns,68584.3
mtf_core_eco,cell_area_um2,2.65678e+06
mtf_core_eco,core_area_um2,6.24313e+06
mtf_core_eco,die_area_um2,6.35411e+06
mtf_core_eco,excepted_endpoints,360
mtf_core_eco,exceptions,16
mtf_core_eco,hold_slack_ns,0.058781
mtf_core_eco,max_delays_ns,8.316
mtf_core_eco,period_ns,8.316
mtf_core_eco,power_mw,56.4972
mtf_core_eco,setup_slack_ns,0.048763
mtf_core_eco,synth_cells,149194
mtf_core_eco,timed_endpoints,88035
mtf_core_eco,wire_length_um,1.39153e+07
