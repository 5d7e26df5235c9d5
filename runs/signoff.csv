name,figure,value
segfit,bench_cycles_per_candidate,4
segfit,cell_area_um2,1.2512e+06
segfit,core_area_um2,7.48577e+06
segfit,die_area_um2,7.60567e+06
segfit,excepted_endpoints,2972
segfit,exceptions,16
segfit,hold_slack_ns,0.022943
segfit,max_delays_ns,22
segfit,period_ns,12.475
segfit,power_mw,124.078
segfit,setup_slack_ns,-0.070857
segfit,synth_cells,113381
segfit,timed_endpoints,57126
segfit,wire_length_um,6.38835e+06
