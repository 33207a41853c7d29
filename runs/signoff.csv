name,figure,value
palani_bp,bench_cycles,35186
palani_bp,bench_cycles_per_voxel,2
palani_bp,bench_first_voxel_cycles,52
palani_bp,bench_steady_end_ns,32472.2
palani_bp,bench_steady_start_ns,9419.86
palani_bp,bench_updates_per_cycle,2
palani_bp,cell_area_um2,4442.5
palani_bp,core_area_um2,109472
palani_bp,die_area_um2,110918
palani_bp,excepted_endpoints,320
palani_bp,exceptions,14
palani_bp,hold_slack_ns,0.01047
palani_bp,max_delays_ns,0.9375
palani_bp,pass_efficiency,1
palani_bp,period_ns,0.9375
palani_bp,power_mw,233.87
palani_bp,setup_slack_ns,0.044953
palani_bp,synth_cells,20342
palani_bp,timed_endpoints,30488
palani_bp,wire_length_um,434096
palani_bp_eco,bench_cycles,35186
palani_bp_eco,bench_cycles_per_voxel,2
palani_bp_eco,bench_first_voxel_cycles,52
palani_bp_eco,bench_steady_end_ns,32472.2
palani_bp_eco,bench_steady_start_ns,9419.86
palani_bp_eco,bench_updates_per_cycle,2
palani_bp_eco,cell_area_um2,4442.51
palani_bp_eco,core_area_um2,109472
palani_bp_eco,die_area_um2,110918
palani_bp_eco,excepted_endpoints,320
palani_bp_eco,exceptions,14
palani_bp_eco,hold_slack_ns,0.011979
palani_bp_eco,max_delays_ns,0.9375
palani_bp_eco,pass_efficiency,1
palani_bp_eco,period_ns,0.9375
palani_bp_eco,power_mw,237.523
palani_bp_eco,setup_slack_ns,0.042942
palani_bp_eco,synth_cells,20342
palani_bp_eco,timed_endpoints,30488
palani_bp_eco,wire_length_um,433996
palani_bp_lp,bench_cycles,35186
palani_bp_lp,bench_cycles_per_voxel,2
palani_bp_lp,bench_first_voxel_cycles,52
palani_bp_lp,bench_steady_end_ns,32472.2
palani_bp_lp,bench_steady_start_ns,9419.86
palani_bp_lp,bench_updates_per_cycle,2
palani_bp_lp,cell_area_um2,4359.08
palani_bp_lp,core_area_um2,109472
palani_bp_lp,die_area_um2,110918
palani_bp_lp,excepted_endpoints,362
palani_bp_lp,exceptions,15
palani_bp_lp,hold_slack_ns,0.014754
palani_bp_lp,max_delays_ns,0.9375
palani_bp_lp,multicycles,3
palani_bp_lp,pass_efficiency,1
palani_bp_lp,period_ns,0.9375
palani_bp_lp,power_mw,146.79
palani_bp_lp,setup_slack_ns,0.030075
palani_bp_lp,synth_cells,20485
palani_bp_lp,timed_endpoints,37357
palani_bp_lp,top_own_power_mw,28.0304
palani_bp_lp,whole_top_power_mw,146.79
palani_bp_lp,wire_length_um,438113
palani_bp_outputs_eco,bench_cycles,35186
palani_bp_outputs_eco,bench_cycles_per_voxel,2
palani_bp_outputs_eco,bench_first_voxel_cycles,52
palani_bp_outputs_eco,bench_steady_end_ns,32472.2
palani_bp_outputs_eco,bench_steady_start_ns,9419.86
palani_bp_outputs_eco,bench_updates_per_cycle,2
palani_bp_outputs_eco,cell_area_um2,4444.48
palani_bp_outputs_eco,core_area_um2,109472
palani_bp_outputs_eco,die_area_um2,110918
palani_bp_outputs_eco,excepted_endpoints,320
palani_bp_outputs_eco,exceptions,14
palani_bp_outputs_eco,hold_slack_ns,0.011953
palani_bp_outputs_eco,max_delays_ns,0.9375
palani_bp_outputs_eco,pass_efficiency,1
palani_bp_outputs_eco,period_ns,0.9375
palani_bp_outputs_eco,power_mw,237.521
palani_bp_outputs_eco,setup_slack_ns,0.03852
palani_bp_outputs_eco,synth_cells,20365
palani_bp_outputs_eco,timed_endpoints,30467
palani_bp_outputs_eco,wire_length_um,434056
view_engine,bench_cycles,35186
view_engine,bench_cycles_per_voxel,2
view_engine,bench_first_voxel_cycles,52
view_engine,bench_steady_end_ns,32472.2
view_engine,bench_steady_start_ns,9419.86
view_engine,bench_updates_per_cycle,2
view_engine,cell_area_um2,4295.82
view_engine,core_area_um2,12658
view_engine,die_area_um2,13155.5
view_engine,excepted_endpoints,0
view_engine,exceptions,1
view_engine,hold_slack_ns,0.009809
view_engine,period_ns,0.9375
view_engine,power_mw,47.7091
view_engine,setup_slack_ns,0.073065
view_engine,synth_cells,26473
view_engine,timed_endpoints,23627
view_engine,wire_length_um,155911
view_engine_eco,bench_cycles,35186
view_engine_eco,bench_cycles_per_voxel,2
view_engine_eco,bench_first_voxel_cycles,52
view_engine_eco,bench_steady_end_ns,32472.2
view_engine_eco,bench_steady_start_ns,9419.86
view_engine_eco,bench_updates_per_cycle,2
view_engine_eco,cell_area_um2,4495.93
view_engine_eco,core_area_um2,12658
view_engine_eco,die_area_um2,13155.5
view_engine_eco,excepted_endpoints,0
view_engine_eco,exceptions,1
view_engine_eco,hold_slack_ns,0.010069
view_engine_eco,period_ns,0.9375
view_engine_eco,power_mw,48.5872
view_engine_eco,setup_slack_ns,0.031188
view_engine_eco,synth_cells,28271
view_engine_eco,timed_endpoints,23627
view_engine_eco,wire_length_um,159769
view_engine_lp,bench_cycles,35186
view_engine_lp,bench_cycles_per_voxel,2
view_engine_lp,bench_first_voxel_cycles,52
view_engine_lp,bench_steady_end_ns,32472.2
view_engine_lp,bench_steady_start_ns,9419.86
view_engine_lp,bench_updates_per_cycle,2
view_engine_lp,cell_area_um2,4210.86
view_engine_lp,core_area_um2,12658
view_engine_lp,die_area_um2,13155.5
view_engine_lp,excepted_endpoints,0
view_engine_lp,exceptions,1
view_engine_lp,hold_slack_ns,0.00816
view_engine_lp,period_ns,0.9375
view_engine_lp,power_mw,29.6895
view_engine_lp,setup_slack_ns,0.056466
view_engine_lp,synth_cells,26383
view_engine_lp,timed_endpoints,23643
view_engine_lp,wire_length_um,154501
