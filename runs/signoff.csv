name,figure,value
chives_gbe,bench_alias_spill_latency_cycles,20
chives_gbe,bench_clustered_rows_per_kcycle,754
chives_gbe,bench_collide_cycles_per_row,14.9
chives_gbe,bench_cycles,11218
chives_gbe,bench_lone_spill_latency_cycles,15
chives_gbe,bench_new_group_rows_per_kcycle,980
chives_gbe,bench_same_group_rows_per_kcycle,1000
chives_gbe,bench_spread_rows_per_kcycle,997
chives_gbe,cell_area_um2,5782.17
chives_gbe,core_area_um2,130615
chives_gbe,die_area_um2,130615
chives_gbe,excepted_endpoints,612
chives_gbe,exceptions,16
chives_gbe,hold_slack_ns,0.007303
chives_gbe,max_delays_ns,15.937
chives_gbe,period_ns,0.937
chives_gbe,power_mw,183.869
chives_gbe,setup_slack_ns,0.015399
chives_gbe,synth_cells,27567
chives_gbe,timed_endpoints,33026
chives_gbe,wire_length_um,828072
chives_gbe-eco,bench_alias_spill_latency_cycles,20
chives_gbe-eco,bench_arena_spills,0
chives_gbe-eco,bench_clustered_rows_per_kcycle,754
chives_gbe-eco,bench_collide_cycles_per_row,14.9
chives_gbe-eco,bench_cycles,11218
chives_gbe-eco,bench_lone_spill_latency_cycles,15
chives_gbe-eco,bench_new_group_rows_per_kcycle,980
chives_gbe-eco,bench_same_group_rows_per_kcycle,1000
chives_gbe-eco,bench_spread_rows_per_kcycle,997
chives_gbe-eco,cell_area_um2,5808.73
chives_gbe-eco,core_area_um2,130615
chives_gbe-eco,die_area_um2,130615
chives_gbe-eco,excepted_endpoints,676
chives_gbe-eco,exceptions,16
chives_gbe-eco,hold_slack_ns,0.007243
chives_gbe-eco,max_delays_ns,15.937
chives_gbe-eco,period_ns,0.937
chives_gbe-eco,power_mw,184.09
chives_gbe-eco,setup_slack_ns,0.015354
chives_gbe-eco,synth_cells,27802
chives_gbe-eco,timed_endpoints,33218
chives_gbe-eco,wire_length_um,832770
gbe_hash,bench_alias_spill_latency_cycles,20
gbe_hash,bench_clustered_rows_per_kcycle,760
gbe_hash,bench_collide_cycles_per_row,14.9
gbe_hash,bench_cycles,11202
gbe_hash,bench_lone_spill_latency_cycles,15
gbe_hash,bench_new_group_rows_per_kcycle,980
gbe_hash,bench_same_group_rows_per_kcycle,1000
gbe_hash,bench_spread_rows_per_kcycle,999
gbe_hash,cell_area_um2,3319.05
gbe_hash,core_area_um2,6099.11
gbe_hash,die_area_um2,6823.44
gbe_hash,excepted_endpoints,0
gbe_hash,exceptions,2
gbe_hash,hold_slack_ns,0.011158
gbe_hash,period_ns,0.937
gbe_hash,power_mw,13.0273
gbe_hash,setup_slack_ns,0.004278
gbe_hash,synth_cells,14773
gbe_hash,timed_endpoints,17550
gbe_hash,wire_length_um,208141
gbe_slice,bench_cycles,9240
gbe_slice,bench_same_group_rows_per_kcycle,999
gbe_slice,bench_slice_workload_rows_per_kcycle,252
gbe_slice,cell_area_um2,6905.47
gbe_slice,core_area_um2,19682.2
gbe_slice,die_area_um2,20295.6
gbe_slice,excepted_endpoints,0
gbe_slice,exceptions,2
gbe_slice,hold_slack_ns,0.007533
gbe_slice,period_ns,0.937
gbe_slice,power_mw,36.8974
gbe_slice,setup_slack_ns,0.043741
gbe_slice,synth_cells,27003
gbe_slice,timed_endpoints,47498
gbe_slice,wire_length_um,344622
gbe_slice_eco,bench_cycles,9240
gbe_slice_eco,bench_same_group_rows_per_kcycle,999
gbe_slice_eco,bench_slice_workload_rows_per_kcycle,252
gbe_slice_eco,cell_area_um2,6924.23
gbe_slice_eco,core_area_um2,19682.2
gbe_slice_eco,die_area_um2,20295.6
gbe_slice_eco,excepted_endpoints,0
gbe_slice_eco,exceptions,2
gbe_slice_eco,hold_slack_ns,0.007534
gbe_slice_eco,period_ns,0.937
gbe_slice_eco,power_mw,36.9445
gbe_slice_eco,setup_slack_ns,0.044398
gbe_slice_eco,synth_cells,27219
gbe_slice_eco,timed_endpoints,47554
gbe_slice_eco,wire_length_um,349003
