name,figure,value
dpd,bench_composite_msps,1253.6
dpd,bench_cycles,9001
dpd,bench_full_rate_msps,1410.4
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
dpd_1475,bench_composite_msps,1310.9
dpd_1475,bench_cycles,9001
dpd_1475,bench_full_rate_msps,1474.9
dpd_1475,cell_area_um2,11785.1
dpd_1475,core_area_um2,36093.4
dpd_1475,die_area_um2,37760.7
dpd_1475,excepted_endpoints,2452
dpd_1475,exceptions,16
dpd_1475,hold_slack_ns,0.013321
dpd_1475,max_delays_ns,0.678
dpd_1475,period_ns,0.678
dpd_1475,power_mw,121.725
dpd_1475,setup_slack_ns,0.007496
dpd_1475,synth_cells,70969
dpd_1475,timed_endpoints,46146
dpd_1475,wire_length_um,654730
dpd_2_1,bench_composite_msps,1310.9
dpd_2_1,bench_cycles,9001
dpd_2_1,bench_full_rate_msps,1474.9
dpd_2_1,cell_area_um2,12106.8
dpd_2_1,core_area_um2,36093.4
dpd_2_1,die_area_um2,37760.7
dpd_2_1,excepted_endpoints,2452
dpd_2_1,exceptions,16
dpd_2_1,hold_slack_ns,0.013025
dpd_2_1,max_delays_ns,0.678
dpd_2_1,period_ns,0.678
dpd_2_1,power_mw,122.329
dpd_2_1,setup_slack_ns,0.006806
dpd_2_1,synth_cells,70969
dpd_2_1,timed_endpoints,46146
dpd_2_1,wire_length_um,651948
dpd_2_2,bench_composite_msps,1310.9
dpd_2_2,bench_cycles,9001
dpd_2_2,bench_full_rate_msps,1474.9
dpd_2_2,cell_area_um2,12049.6
dpd_2_2,core_area_um2,36093.4
dpd_2_2,die_area_um2,37760.7
dpd_2_2,excepted_endpoints,2452
dpd_2_2,exceptions,16
dpd_2_2,hold_slack_ns,0.012765
dpd_2_2,max_delays_ns,0.678
dpd_2_2,period_ns,0.678
dpd_2_2,power_mw,122.278
dpd_2_2,setup_slack_ns,0.01077
dpd_2_2,synth_cells,70930
dpd_2_2,timed_endpoints,46170
dpd_2_2,wire_length_um,667646
dpd_eco,bench_composite_msps,1253.6
dpd_eco,bench_cycles,9001
dpd_eco,bench_full_rate_msps,1410.4
dpd_eco,cell_area_um2,11901.8
dpd_eco,core_area_um2,36093.4
dpd_eco,die_area_um2,37760.7
dpd_eco,excepted_endpoints,2452
dpd_eco,exceptions,16
dpd_eco,hold_slack_ns,0.013672
dpd_eco,max_delays_ns,0.709
dpd_eco,period_ns,0.709
dpd_eco,power_mw,117.646
dpd_eco,setup_slack_ns,0.009797
dpd_eco,synth_cells,75314
dpd_eco,timed_endpoints,46146
dpd_eco,wire_length_um,663086
