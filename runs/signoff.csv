name,figure,value
vtlb,bench_cycles,3707
vtlb,bench_hit_latency_cycles,10
vtlb,bench_peak_translations_per_cycle,8
vtlb,cell_area_um2,8423.14
vtlb,core_area_um2,143110
vtlb,die_area_um2,143790
vtlb,excepted_endpoints,1250
vtlb,exceptions,11
vtlb,hold_slack_ns,0.002901
vtlb,max_delays_ns,11
vtlb,period_ns,1
vtlb,power_mw,108.35
vtlb,setup_slack_ns,0
vtlb,synth_cells,54030
vtlb,timed_endpoints,40654
vtlb,wire_length_um,952040
vtlb_bank,bench_cycles,3707
vtlb_bank,bench_hit_latency_cycles,10
vtlb_bank,bench_peak_translations_per_cycle,8
vtlb_bank,bench_rotating_masked_offered_per_cycle_after_invalidation,7.047
vtlb_bank,bench_rotating_masked_offered_per_cycle_after_miss,7.059
vtlb_bank,bench_rotating_masked_offered_per_cycle_no_event,7.046
vtlb_bank,bench_rotating_masked_ready_low_cycles_after_invalidation,16
vtlb_bank,bench_rotating_masked_ready_low_cycles_after_miss,6
vtlb_bank,bench_rotating_masked_ready_low_cycles_no_event,0
vtlb_bank,bench_rotating_masked_translations_per_cycle_after_invalidation,7.016
vtlb_bank,bench_rotating_masked_translations_per_cycle_after_miss,7.045
vtlb_bank,bench_rotating_masked_translations_per_cycle_no_event,7.045
vtlb_bank,bench_rotating_sparse_offered_per_cycle_after_invalidation,7.92
vtlb_bank,bench_rotating_sparse_offered_per_cycle_after_miss,7.919
vtlb_bank,bench_rotating_sparse_offered_per_cycle_no_event,7.92
vtlb_bank,bench_rotating_sparse_ready_low_cycles_after_invalidation,0
vtlb_bank,bench_rotating_sparse_ready_low_cycles_after_miss,0
vtlb_bank,bench_rotating_sparse_ready_low_cycles_no_event,0
vtlb_bank,bench_rotating_sparse_translations_per_cycle_after_invalidation,7.92
vtlb_bank,bench_rotating_sparse_translations_per_cycle_after_miss,7.918
vtlb_bank,bench_rotating_sparse_translations_per_cycle_no_event,7.92
vtlb_bank,bench_rotating_translations_per_cycle_after_invalidation,8
vtlb_bank,bench_rotating_translations_per_cycle_after_miss,8
vtlb_bank,cell_area_um2,3350.75
vtlb_bank,core_area_um2,11879.1
vtlb_bank,die_area_um2,12226.4
vtlb_bank,excepted_endpoints,0
vtlb_bank,exceptions,2
vtlb_bank,hold_slack_ns,0.004359
vtlb_bank,period_ns,1
vtlb_bank,power_mw,10.5585
vtlb_bank,setup_slack_ns,0.000702
vtlb_bank,synth_cells,19986
vtlb_bank,timed_endpoints,16248
vtlb_bank,wire_length_um,221414
