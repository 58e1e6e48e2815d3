name,figure,value
evr_partition,bench_all_slots_open_percent,100
evr_partition,bench_cassette_hits_per_kcycle,500
evr_partition,bench_cycles,16374
evr_partition,bench_histogram_updates_per_kcycle,982
evr_partition,cell_area_um2,492376
evr_partition,core_area_um2,969742
evr_partition,die_area_um2,1.00019e+06
evr_partition,excepted_endpoints,0
evr_partition,exceptions,4
evr_partition,hold_slack_ns,0.061699
evr_partition,period_ns,7.6
evr_partition,power_mw,26.7771
evr_partition,setup_slack_ns,0.114174
evr_partition,synth_cells,21035
evr_partition,timed_endpoints,34893
evr_partition,wire_length_um,1.74911e+06
evr_top,bench_all_slots_open_percent,100
evr_top,bench_cassette_hits_per_kcycle,500
evr_top,bench_cycles,16374
evr_top,bench_histogram_updates_per_kcycle,982
evr_top,cell_area_um2,716784
evr_top,core_area_um2,6.76363e+06
evr_top,die_area_um2,6.98962e+06
evr_top,excepted_endpoints,10156
evr_top,exceptions,10
evr_top,hold_slack_ns,0.10851
evr_top,max_delays_ns,27.6
evr_top,period_ns,7.6
evr_top,power_mw,143.321
evr_top,setup_slack_ns,0.141923
evr_top,synth_cells,27279
evr_top,timed_endpoints,57880
evr_top,wire_length_um,3.58705e+06
evr_top_eco,bench_all_slots_open_percent,100
evr_top_eco,bench_cassette_hits_per_kcycle,500
evr_top_eco,bench_cycles,16374
evr_top_eco,bench_histogram_updates_per_kcycle,982
evr_top_eco,cell_area_um2,716784
evr_top_eco,core_area_um2,6.76363e+06
evr_top_eco,die_area_um2,6.98962e+06
evr_top_eco,excepted_endpoints,10156
evr_top_eco,exceptions,10
evr_top_eco,hold_slack_ns,0.10851
evr_top_eco,ir_drop_lowered_mv,0.331
evr_top_eco,max_delays_ns,27.6
evr_top_eco,period_ns,7.6
evr_top_eco,power_mw,143.321
evr_top_eco,setup_slack_ns,0.141923
evr_top_eco,synth_cells,27279
evr_top_eco,timed_endpoints,57880
evr_top_eco,wire_length_um,3.58705e+06
evr_top_rev2,bench_all_slots_open_percent,100
evr_top_rev2,bench_cassette_hits_per_kcycle,500
evr_top_rev2,bench_cycles,16374
evr_top_rev2,bench_histogram_updates_per_kcycle,982
evr_top_rev2,cell_area_um2,716784
evr_top_rev2,core_area_um2,6.76363e+06
evr_top_rev2,die_area_um2,6.98962e+06
evr_top_rev2,excepted_endpoints,10216
evr_top_rev2,exceptions,12
evr_top_rev2,hold_slack_ns,0.108538
evr_top_rev2,ir_drop_raised_mv,-0.019
evr_top_rev2,max_delays_ns,27.6
evr_top_rev2,period_ns,7.6
evr_top_rev2,power_mw,143.378
evr_top_rev2,setup_slack_ns,0.141923
evr_top_rev2,synth_cells,26647
evr_top_rev2,timed_endpoints,57985
evr_top_rev2,wire_length_um,3.6653e+06
