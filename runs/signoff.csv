name,figure,value
dpd,bench_composite_msps,1253.6
dpd,bench_cycles,9001
dpd,cell_area_um2,11858.6
dpd,core_area_um2,36093.4
dpd,die_area_um2,37760.7
dpd,excepted_endpoints,2448
dpd,exceptions,16
dpd,hold_slack_ns,0.013483
dpd,max_delays_ns,0.709
dpd,period_ns,0.709
dpd,power_mw,117.594
dpd,setup_slack_ns,0.009838
dpd,synth_cells,73295
dpd,timed_endpoints,46066
dpd,wire_length_um,656066
