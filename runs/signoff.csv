name,figure,value
segfit,bench_cycles_per_candidate,4
segfit,cell_area_um2,1.27199e+06
segfit,core_area_um2,7.48577e+06
segfit,die_area_um2,7.60567e+06
segfit,excepted_endpoints,3058
segfit,exceptions,16
segfit,hold_slack_ns,0.049332
segfit,max_delays_ns,22
segfit,period_ns,12.475
segfit,power_mw,126.266
segfit,setup_slack_ns,0.171962
segfit,synth_cells,114636
segfit,timed_endpoints,58375
segfit,wire_length_um,6.37896e+06
segfit_overflow_flags,bench_cycles_per_candidate,4
segfit_overflow_flags,cell_area_um2,1.28075e+06
segfit_overflow_flags,core_area_um2,7.48577e+06
segfit_overflow_flags,die_area_um2,7.60567e+06
segfit_overflow_flags,excepted_endpoints,3062
segfit_overflow_flags,exceptions,16
segfit_overflow_flags,hold_slack_ns,0.007647
segfit_overflow_flags,max_delays_ns,22
segfit_overflow_flags,period_ns,12.475
segfit_overflow_flags,power_mw,125.357
segfit_overflow_flags,setup_slack_ns,0.064878
segfit_overflow_flags,synth_cells,115960
segfit_overflow_flags,timed_endpoints,58233
segfit_overflow_flags,wire_length_um,6.47476e+06
segfit_time_window,bench_cycles_per_candidate,4
segfit_time_window,cell_area_um2,1.28027e+06
segfit_time_window,core_area_um2,7.48577e+06
segfit_time_window,die_area_um2,7.60567e+06
segfit_time_window,excepted_endpoints,3036
segfit_time_window,exceptions,16
segfit_time_window,hold_slack_ns,0.014264
segfit_time_window,max_delays_ns,22
segfit_time_window,period_ns,12.475
segfit_time_window,power_mw,125.52
segfit_time_window,setup_slack_ns,0.061107
segfit_time_window,synth_cells,115854
segfit_time_window,timed_endpoints,58208
segfit_time_window,wire_length_um,6.47405e+06
