name,figure,value
pickering_pec,bench_cycles,20974
pickering_pec,bench_decoder_latency_cycles,25
pickering_pec,bench_evt_dropped_undercount,40
pickering_pec,bench_link_words_per_kcycle,1000
pickering_pec,cell_area_um2,12521.3
pickering_pec,core_area_um2,51186.3
pickering_pec,die_area_um2,52177
pickering_pec,excepted_endpoints,8254
pickering_pec,exceptions,11
pickering_pec,hold_slack_ns,0.011153
pickering_pec,max_delays_ns,11.0666
pickering_pec,period_ns,1.0666
pickering_pec,power_mw,126.58
pickering_pec,setup_slack_ns,0.075738
pickering_pec,synth_cells,74639
pickering_pec,timed_endpoints,54353
pickering_pec,wire_length_um,455234
pickering_pec_1g,bench_apb_long_setup_accesses,0
pickering_pec_1g,bench_apb_repeated_accesses,0
pickering_pec_1g,bench_channel_count_mismatches,0
pickering_pec_1g,bench_channel_counts_compared,72
pickering_pec_1g,bench_channel_retransmissions_counted,4
pickering_pec_1g,bench_channel_uncorrectable_counted,0
pickering_pec_1g,bench_cycles,32988
pickering_pec_1g,bench_decoder_latency_cycles,25
pickering_pec_1g,bench_evt_double_drop_cycles,0
pickering_pec_1g,bench_evt_dropped_undercount,0
pickering_pec_1g,bench_link_words_per_kcycle,1000
pickering_pec_1g,cell_area_um2,13544.1
pickering_pec_1g,core_area_um2,51186.3
pickering_pec_1g,die_area_um2,52177
pickering_pec_1g,excepted_endpoints,9544
pickering_pec_1g,exceptions,11
pickering_pec_1g,hold_slack_ns,0.002513
pickering_pec_1g,max_delays_ns,11
pickering_pec_1g,period_ns,1
pickering_pec_1g,power_mw,135.694
pickering_pec_1g,setup_slack_ns,0.0189
pickering_pec_1g,synth_cells,79727
pickering_pec_1g,timed_endpoints,59173
pickering_pec_1g,wire_length_um,549562
pickering_pec_eco,bench_channel_count_mismatches,0
pickering_pec_eco,bench_channel_counts_compared,72
pickering_pec_eco,bench_channel_retransmissions_counted,2
pickering_pec_eco,bench_channel_uncorrectable_counted,0
pickering_pec_eco,bench_cycles,23010
pickering_pec_eco,bench_decoder_latency_cycles,25
pickering_pec_eco,bench_evt_dropped_undercount,40
pickering_pec_eco,bench_link_words_per_kcycle,1000
pickering_pec_eco,cell_area_um2,13367.1
pickering_pec_eco,core_area_um2,51186.3
pickering_pec_eco,die_area_um2,52177
pickering_pec_eco,excepted_endpoints,9490
pickering_pec_eco,exceptions,11
pickering_pec_eco,hold_slack_ns,0.007426
pickering_pec_eco,max_delays_ns,11.0666
pickering_pec_eco,period_ns,1.0666
pickering_pec_eco,power_mw,127.393
pickering_pec_eco,setup_slack_ns,0.051021
pickering_pec_eco,synth_cells,79633
pickering_pec_eco,timed_endpoints,59114
pickering_pec_eco,wire_length_um,613643
pickering_pec_fix,bench_apb_long_setup_accesses,0
pickering_pec_fix,bench_apb_repeated_accesses,0
pickering_pec_fix,bench_channel_count_mismatches,0
pickering_pec_fix,bench_channel_counts_compared,72
pickering_pec_fix,bench_channel_retransmissions_counted,4
pickering_pec_fix,bench_channel_uncorrectable_counted,0
pickering_pec_fix,bench_cycles,34070
pickering_pec_fix,bench_decoder_latency_cycles,25
pickering_pec_fix,bench_evt_double_drop_cycles,0
pickering_pec_fix,bench_evt_dropped_undercount,0
pickering_pec_fix,bench_link_words_per_kcycle,1000
pickering_pec_fix,cell_area_um2,13380.7
pickering_pec_fix,core_area_um2,51186.3
pickering_pec_fix,die_area_um2,52177
pickering_pec_fix,excepted_endpoints,9490
pickering_pec_fix,exceptions,11
pickering_pec_fix,hold_slack_ns,0.00951
pickering_pec_fix,max_delays_ns,11.0666
pickering_pec_fix,period_ns,1.0666
pickering_pec_fix,power_mw,127.854
pickering_pec_fix,setup_slack_ns,0.066121
pickering_pec_fix,synth_cells,79692
pickering_pec_fix,timed_endpoints,59109
pickering_pec_fix,wire_length_um,613458
