name,figure,value
columnar_iso,bench_bist_cycles,1287
columnar_iso,bench_event_interval_cycles,450
columnar_iso,bench_latency_cycles,407
columnar_iso,bench_result_gap_cycles,0
columnar_iso,cell_area_um2,6578.35
columnar_iso,core_area_um2,21947
columnar_iso,die_area_um2,23328
columnar_iso,excepted_endpoints,0
columnar_iso,exceptions,4
columnar_iso,hold_slack_ns,0.003939
columnar_iso,period_ns,1
columnar_iso,power_mw,43.1702
columnar_iso,setup_slack_ns,0.024068
columnar_iso,synth_cells,41958
columnar_iso,timed_endpoints,61954
columnar_iso,wire_length_um,264777
columnar_iso_clock_tree,bench_bist_cycles,1287
columnar_iso_clock_tree,bench_event_interval_cycles,450
columnar_iso_clock_tree,bench_latency_cycles,407
columnar_iso_clock_tree,bench_result_gap_cycles,0
columnar_iso_clock_tree,cell_area_um2,6515.74
columnar_iso_clock_tree,core_area_um2,21947
columnar_iso_clock_tree,die_area_um2,23328
columnar_iso_clock_tree,excepted_endpoints,0
columnar_iso_clock_tree,exceptions,4
columnar_iso_clock_tree,hold_slack_ns,0.008017
columnar_iso_clock_tree,period_ns,1
columnar_iso_clock_tree,power_mw,40.8149
columnar_iso_clock_tree,setup_slack_ns,0.056548
columnar_iso_clock_tree,synth_cells,42468
columnar_iso_clock_tree,timed_endpoints,63025
columnar_iso_clock_tree,wire_length_um,264530
columnar_iso_neutral_thresholds,bench_bist_cycles,1287
columnar_iso_neutral_thresholds,bench_event_interval_cycles,450
columnar_iso_neutral_thresholds,bench_latency_cycles,407
columnar_iso_neutral_thresholds,bench_result_gap_cycles,0
columnar_iso_neutral_thresholds,cell_area_um2,6620.88
columnar_iso_neutral_thresholds,core_area_um2,21947
columnar_iso_neutral_thresholds,die_area_um2,23328
columnar_iso_neutral_thresholds,excepted_endpoints,0
columnar_iso_neutral_thresholds,exceptions,4
columnar_iso_neutral_thresholds,hold_slack_ns,0.004684
columnar_iso_neutral_thresholds,period_ns,1
columnar_iso_neutral_thresholds,power_mw,43.2302
columnar_iso_neutral_thresholds,setup_slack_ns,0.02442
columnar_iso_neutral_thresholds,synth_cells,42468
columnar_iso_neutral_thresholds,timed_endpoints,62321
columnar_iso_neutral_thresholds,wire_length_um,270330
