name,figure,value
vtlb_bank,bench_cycles,3707
vtlb_bank,bench_hit_latency_cycles,10
vtlb_bank,bench_peak_translations_per_cycle,8
vtlb_bank,cell_area_um2,3261.39
vtlb_bank,core_area_um2,12201
vtlb_bank,die_area_um2,12554.2
vtlb_bank,excepted_endpoints,0
vtlb_bank,exceptions,2
vtlb_bank,hold_slack_ns,0.003474
vtlb_bank,period_ns,1
vtlb_bank,power_mw,10.5639
vtlb_bank,setup_slack_ns,0.007651
vtlb_bank,synth_cells,20627
vtlb_bank,timed_endpoints,16240
vtlb_bank,wire_length_um,222927
