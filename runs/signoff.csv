name,figure,value
bauxite_ltm,bench_refresh_cycles,11072
bauxite_ltm,bench_refresh_end_ns,493123
bauxite_ltm,bench_refresh_start_ns,399299
bauxite_ltm,bench_stall_cycles,0
bauxite_ltm,bench_stream_end_ns,399290
bauxite_ltm,bench_stream_start_ns,8817
bauxite_ltm,cell_area_um2,845037
bauxite_ltm,core_area_um2,4.13154e+06
bauxite_ltm,die_area_um2,4.24465e+06
bauxite_ltm,excepted_endpoints,24732
bauxite_ltm,exceptions,35
bauxite_ltm,hold_slack_ns,0.051306
bauxite_ltm,max_delays_ns,8
bauxite_ltm,period_ns,8.474
bauxite_ltm,power_mw,59.0525
bauxite_ltm,setup_slack_ns,0.608474
bauxite_ltm,synth_cells,33888
bauxite_ltm,timed_endpoints,75223
bauxite_ltm,wire_length_um,4.50932e+06
bauxite_ltm_2v1,bench_refresh_cycles,11073
bauxite_ltm_2v1,bench_refresh_end_ns,434505
bauxite_ltm_2v1,bench_refresh_start_ns,352488
bauxite_ltm_2v1,bench_stall_cycles,0
bauxite_ltm_2v1,bench_stream_end_ns,351732
bauxite_ltm_2v1,bench_stream_start_ns,10425
bauxite_ltm_2v1,cell_area_um2,867018
bauxite_ltm_2v1,core_area_um2,4.13154e+06
bauxite_ltm_2v1,die_area_um2,4.24465e+06
bauxite_ltm_2v1,excepted_endpoints,24778
bauxite_ltm_2v1,exceptions,35
bauxite_ltm_2v1,hold_slack_ns,0.07483
bauxite_ltm_2v1,max_delays_ns,8
bauxite_ltm_2v1,period_ns,7.407
bauxite_ltm_2v1,power_mw,64.1477
bauxite_ltm_2v1,setup_slack_ns,0.392489
bauxite_ltm_2v1,synth_cells,34892
bauxite_ltm_2v1,timed_endpoints,75583
bauxite_ltm_2v1,wire_length_um,4.47787e+06
bauxite_ltm_2v2,bench_refresh_cycles,11073
bauxite_ltm_2v2,bench_refresh_end_ns,434505
bauxite_ltm_2v2,bench_refresh_start_ns,352488
bauxite_ltm_2v2,bench_stall_cycles,0
bauxite_ltm_2v2,bench_stream_end_ns,351732
bauxite_ltm_2v2,bench_stream_start_ns,10425
bauxite_ltm_2v2,cell_area_um2,867436
bauxite_ltm_2v2,core_area_um2,4.13154e+06
bauxite_ltm_2v2,die_area_um2,4.24465e+06
bauxite_ltm_2v2,excepted_endpoints,24784
bauxite_ltm_2v2,exceptions,33
bauxite_ltm_2v2,hold_slack_ns,0.07285
bauxite_ltm_2v2,max_delays_ns,8
bauxite_ltm_2v2,period_ns,7.407
bauxite_ltm_2v2,power_mw,64.0575
bauxite_ltm_2v2,setup_slack_ns,0.44621
bauxite_ltm_2v2,synth_cells,34709
bauxite_ltm_2v2,timed_endpoints,76953
bauxite_ltm_2v2,wire_length_um,4.44718e+06
bauxite_ltm_commit_eco,bench_refresh_cycles,11073
bauxite_ltm_commit_eco,bench_refresh_end_ns,496284
bauxite_ltm_commit_eco,bench_refresh_start_ns,402451
bauxite_ltm_commit_eco,bench_stall_cycles,0
bauxite_ltm_commit_eco,bench_stream_end_ns,401646
bauxite_ltm_commit_eco,bench_stream_start_ns,11172
bauxite_ltm_commit_eco,cell_area_um2,857491
bauxite_ltm_commit_eco,core_area_um2,4.13154e+06
bauxite_ltm_commit_eco,die_area_um2,4.24465e+06
bauxite_ltm_commit_eco,excepted_endpoints,24732
bauxite_ltm_commit_eco,exceptions,35
bauxite_ltm_commit_eco,hold_slack_ns,0.061355
bauxite_ltm_commit_eco,max_delays_ns,8
bauxite_ltm_commit_eco,period_ns,8.474
bauxite_ltm_commit_eco,power_mw,59.1351
bauxite_ltm_commit_eco,setup_slack_ns,0.886411
bauxite_ltm_commit_eco,synth_cells,34031
bauxite_ltm_commit_eco,timed_endpoints,75223
bauxite_ltm_commit_eco,wire_length_um,4.78085e+06
bauxite_ltm_grade,bench_refresh_cycles,11073
bauxite_ltm_grade,bench_refresh_end_ns,434505
bauxite_ltm_grade,bench_refresh_start_ns,352488
bauxite_ltm_grade,bench_stall_cycles,0
bauxite_ltm_grade,bench_stream_end_ns,351732
bauxite_ltm_grade,bench_stream_start_ns,10425
bauxite_ltm_grade,cell_area_um2,869722
bauxite_ltm_grade,core_area_um2,4.13154e+06
bauxite_ltm_grade,die_area_um2,4.24465e+06
bauxite_ltm_grade,excepted_endpoints,24734
bauxite_ltm_grade,exceptions,35
bauxite_ltm_grade,hold_slack_ns,0.053839
bauxite_ltm_grade,max_delays_ns,8
bauxite_ltm_grade,period_ns,7.407
bauxite_ltm_grade,power_mw,66.9912
bauxite_ltm_grade,setup_slack_ns,0.208559
bauxite_ltm_grade,synth_cells,34082
bauxite_ltm_grade,timed_endpoints,75226
bauxite_ltm_grade,wire_length_um,4.51289e+06
bauxite_ltm_slew_eco,bench_refresh_cycles,11072
bauxite_ltm_slew_eco,bench_refresh_end_ns,493123
bauxite_ltm_slew_eco,bench_refresh_start_ns,399299
bauxite_ltm_slew_eco,bench_stall_cycles,0
bauxite_ltm_slew_eco,bench_stream_end_ns,399290
bauxite_ltm_slew_eco,bench_stream_start_ns,8817
bauxite_ltm_slew_eco,cell_area_um2,856751
bauxite_ltm_slew_eco,cells_moved_beyond_resized,543
bauxite_ltm_slew_eco,core_area_um2,4.13154e+06
bauxite_ltm_slew_eco,die_area_um2,4.24465e+06
bauxite_ltm_slew_eco,excepted_endpoints,24732
bauxite_ltm_slew_eco,exceptions,35
bauxite_ltm_slew_eco,hold_slack_ns,0.061355
bauxite_ltm_slew_eco,max_delays_ns,8
bauxite_ltm_slew_eco,period_ns,8.474
bauxite_ltm_slew_eco,power_mw,59.1432
bauxite_ltm_slew_eco,setup_slack_ns,0.88641
bauxite_ltm_slew_eco,synth_cells,33888
bauxite_ltm_slew_eco,timed_endpoints,75223
bauxite_ltm_slew_eco,wire_length_um,4.77518e+06
bauxite_ltm_supply_eco,bench_refresh_cycles,11072
bauxite_ltm_supply_eco,bench_refresh_end_ns,493123
bauxite_ltm_supply_eco,bench_refresh_start_ns,399299
bauxite_ltm_supply_eco,bench_stall_cycles,0
bauxite_ltm_supply_eco,bench_stream_end_ns,399290
bauxite_ltm_supply_eco,bench_stream_start_ns,8817
bauxite_ltm_supply_eco,cell_area_um2,845037
bauxite_ltm_supply_eco,core_area_um2,4.13154e+06
bauxite_ltm_supply_eco,die_area_um2,4.24465e+06
bauxite_ltm_supply_eco,excepted_endpoints,24732
bauxite_ltm_supply_eco,exceptions,35
bauxite_ltm_supply_eco,hold_slack_ns,0.051306
bauxite_ltm_supply_eco,max_delays_ns,8
bauxite_ltm_supply_eco,period_ns,8.474
bauxite_ltm_supply_eco,power_mw,59.0525
bauxite_ltm_supply_eco,setup_slack_ns,0.608474
bauxite_ltm_supply_eco,synth_cells,33888
bauxite_ltm_supply_eco,timed_endpoints,75223
bauxite_ltm_supply_eco,wire_length_um,4.50932e+06
