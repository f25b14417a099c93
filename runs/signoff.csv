name,figure,value
tcc,bench_bins_per_cluster,46.753
tcc,bench_cycles,43796
tcc,bench_cycles_per_cluster,13.0501
tcc,bench_lanes,3
tcc,bench_steady_end_ns,511704
tcc,bench_steady_start_ns,71028
tcc,cell_area_um2,449028
tcc,core_area_um2,2.52379e+06
tcc,cycles_per_lane_bin,0.837386
tcc,die_area_um2,2.52379e+06
tcc,excepted_endpoints,0
tcc,exceptions,1
tcc,hold_slack_ns,0.039417
tcc,period_ns,12
tcc,power_mw,74.7384
tcc,setup_slack_ns,0.066826
tcc,synth_cells,41293
tcc,timed_endpoints,42807
tcc,wire_length_um,2.16379e+06
tcc_eco,bench_bins_per_cluster,46.753
tcc_eco,bench_cycles,43796
tcc_eco,bench_cycles_per_cluster,13.0501
tcc_eco,bench_lanes,3
tcc_eco,bench_steady_end_ns,511704
tcc_eco,bench_steady_start_ns,71028
tcc_eco,cell_area_um2,449028
tcc_eco,core_area_um2,2.52379e+06
tcc_eco,cycles_per_lane_bin,0.837386
tcc_eco,die_area_um2,2.52379e+06
tcc_eco,eco_cells_changed_pct,0.00434169
tcc_eco,excepted_endpoints,0
tcc_eco,exceptions,1
tcc_eco,hold_slack_ns,0.039598
tcc_eco,period_ns,12
tcc_eco,power_mw,74.7406
tcc_eco,setup_slack_ns,0.066825
tcc_eco,synth_cells,41293
tcc_eco,timed_endpoints,42807
tcc_eco,wire_length_um,2.16572e+06
