name,figure,value
segfit,bench_cycles_per_candidate,4
segfit,cell_area_um2,1.22581e+06
segfit,core_area_um2,7.48577e+06
segfit,die_area_um2,7.60567e+06
segfit,excepted_endpoints,2994
segfit,exceptions,16
segfit,hold_slack_ns,-0.011358
segfit,max_delays_ns,22
segfit,period_ns,12.475
segfit,power_mw,122.357
segfit,setup_slack_ns,-0.60497
segfit,synth_cells,113381
segfit,timed_endpoints,57137
segfit,wire_length_um,6.36818e+06
