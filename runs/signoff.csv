name,figure,value
evr_partition,bench_cassette_hits_per_kcycle,500
evr_partition,bench_cycles,16154
evr_partition,cell_area_um2,539820
evr_partition,core_area_um2,1.26612e+06
evr_partition,die_area_um2,1.30109e+06
evr_partition,excepted_endpoints,0
evr_partition,exceptions,4
evr_partition,hold_slack_ns,0.115547
evr_partition,period_ns,7.843
evr_partition,power_mw,34.7801
evr_partition,setup_slack_ns,0.30686
evr_partition,synth_cells,24975
evr_partition,timed_endpoints,38385
evr_partition,wire_length_um,2.01393e+06
evr_top,bench_cassette_hits_per_kcycle,500
evr_top,bench_cycles,16158
evr_top,cell_area_um2,665903
evr_top,core_area_um2,8.74066e+06
evr_top,die_area_um2,9.9202e+06
evr_top,excepted_endpoints,10196
evr_top,exceptions,10
evr_top,hold_slack_ns,0.077584
evr_top,max_delays_ns,27.843
evr_top,period_ns,7.843
evr_top,power_mw,195.227
evr_top,setup_slack_ns,0.035558
evr_top,synth_cells,26999
evr_top,timed_endpoints,57493
evr_top,wire_length_um,3.69122e+06
