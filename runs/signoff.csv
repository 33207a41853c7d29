name,figure,value
palani_bp,bench_cycles,35186
palani_bp,bench_cycles_per_voxel,2
palani_bp,bench_first_voxel_cycles,52
palani_bp,bench_steady_end_ns,32472.2
palani_bp,bench_steady_start_ns,9419.86
palani_bp,bench_updates_per_cycle,2
palani_bp,cell_area_um2,4962.11
palani_bp,core_area_um2,109472
palani_bp,die_area_um2,110918
palani_bp,excepted_endpoints,320
palani_bp,exceptions,14
palani_bp,hold_slack_ns,0.005646
palani_bp,max_delays_ns,0.9375
palani_bp,pass_efficiency,1
palani_bp,period_ns,0.9375
palani_bp,power_mw,233.435
palani_bp,setup_slack_ns,0.06717
palani_bp,synth_cells,20376
palani_bp,timed_endpoints,30488
palani_bp,wire_length_um,432563
view_engine,bench_cycles,35186
view_engine,bench_cycles_per_voxel,2
view_engine,bench_first_voxel_cycles,52
view_engine,bench_steady_end_ns,32472.2
view_engine,bench_steady_start_ns,9419.86
view_engine,bench_updates_per_cycle,2
view_engine,cell_area_um2,4294.61
view_engine,core_area_um2,12658
view_engine,die_area_um2,13155.5
view_engine,excepted_endpoints,0
view_engine,exceptions,1
view_engine,hold_slack_ns,0.009628
view_engine,period_ns,0.9375
view_engine,power_mw,47.5869
view_engine,setup_slack_ns,0.082592
view_engine,synth_cells,26473
view_engine,timed_endpoints,23627
view_engine,wire_length_um,153806
