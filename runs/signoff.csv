name,figure,value
horsham_sue,bench_cycles,77899
horsham_sue,bench_throughput_mpix_s,2.08001
horsham_sue,cell_area_um2,749146
horsham_sue,core_area_um2,3.62842e+06
horsham_sue,die_area_um2,3.68855e+06
horsham_sue,excepted_endpoints,7802
horsham_sue,exceptions,18
horsham_sue,hold_slack_ns,0.027872
horsham_sue,max_delays_ns,73.536
horsham_sue,period_ns,7.512
horsham_sue,power_mw,34.7225
horsham_sue,setup_slack_ns,0.15589
horsham_sue,synth_cells,29273
horsham_sue,timed_endpoints,34170
horsham_sue,wire_length_um,4.52434e+06
horsham_sue-late_change,bench_cycles,77899
horsham_sue-late_change,bench_throughput_mpix_s,2.08001
horsham_sue-late_change,cell_area_um2,749146
horsham_sue-late_change,core_area_um2,3.62842e+06
horsham_sue-late_change,die_area_um2,3.68855e+06
horsham_sue-late_change,excepted_endpoints,8016
horsham_sue-late_change,exceptions,18
horsham_sue-late_change,hold_slack_ns,0.03167
horsham_sue-late_change,max_delays_ns,73.536
horsham_sue-late_change,period_ns,7.512
horsham_sue-late_change,power_mw,34.9172
horsham_sue-late_change,setup_slack_ns,-2.42899
horsham_sue-late_change,synth_cells,29670
horsham_sue-late_change,timed_endpoints,34350
horsham_sue-late_change,wire_length_um,4.64612e+06
horsham_sue-late_change_cells,bench_cycles,77899
horsham_sue-late_change_cells,bench_throughput_mpix_s,2.08001
horsham_sue-late_change_cells,cell_area_um2,754787
horsham_sue-late_change_cells,core_area_um2,3.62842e+06
horsham_sue-late_change_cells,die_area_um2,3.68855e+06
horsham_sue-late_change_cells,excepted_endpoints,7976
horsham_sue-late_change_cells,exceptions,18
horsham_sue-late_change_cells,hold_slack_ns,0.029127
horsham_sue-late_change_cells,max_delays_ns,73.536
horsham_sue-late_change_cells,period_ns,7.512
horsham_sue-late_change_cells,power_mw,34.9379
horsham_sue-late_change_cells,setup_slack_ns,0.137264
horsham_sue-late_change_cells,synth_cells,29670
horsham_sue-late_change_cells,timed_endpoints,34440
horsham_sue-late_change_cells,wire_length_um,4.59398e+06
horsham_sue_143,bench_cycles,77897
horsham_sue_143,bench_throughput_mpix_s,2.24014
horsham_sue_143,cell_area_um2,764898
horsham_sue_143,core_area_um2,3.62842e+06
horsham_sue_143,die_area_um2,3.68855e+06
horsham_sue_143,excepted_endpoints,7802
horsham_sue_143,exceptions,18
horsham_sue_143,hold_slack_ns,0.023639
horsham_sue_143,max_delays_ns,72.999
horsham_sue_143,period_ns,6.975
horsham_sue_143,power_mw,37.3077
horsham_sue_143,setup_slack_ns,0.108163
horsham_sue_143,synth_cells,29574
horsham_sue_143,timed_endpoints,34216
horsham_sue_143,wire_length_um,4.8502e+06
horsham_sue_l2,bench_cycles,77899
horsham_sue_l2,bench_throughput_mpix_s,2.08001
horsham_sue_l2,cell_area_um2,979912
horsham_sue_l2,core_area_um2,3.98549e+06
horsham_sue_l2,die_area_um2,4.07982e+06
horsham_sue_l2,excepted_endpoints,9766
horsham_sue_l2,exceptions,18
horsham_sue_l2,hold_slack_ns,0.027372
horsham_sue_l2,max_delays_ns,73.536
horsham_sue_l2,period_ns,7.512
horsham_sue_l2,power_mw,36.2565
horsham_sue_l2,setup_slack_ns,0.034843
horsham_sue_l2,synth_cells,41351
horsham_sue_l2,timed_endpoints,40868
horsham_sue_l2,wire_length_um,7.08391e+06
