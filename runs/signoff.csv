name,figure,value
epd_decoder,bench_depth,80
epd_decoder,bench_eof_to_trailer_cycles,25025
epd_decoder,bench_idle_end_ns,25423
epd_decoder,bench_idle_start_ns,17423
epd_decoder,bench_pass_cycles,10253
epd_decoder,cell_area_um2,850128
epd_decoder,core_area_um2,3.57701e+06
epd_decoder,die_area_um2,3.63301e+06
epd_decoder,excepted_endpoints,87
epd_decoder,exceptions,10
epd_decoder,hold_slack_ns,0.005946
epd_decoder,max_delays_ns,10.333
epd_decoder,pass_cycles_at_64_pulses,8202.4
epd_decoder,period_ns,8.333
epd_decoder,power_mw,61.688
epd_decoder,setup_slack_ns,0.085645
epd_decoder,synth_cells,42621
epd_decoder,timed_endpoints,40814
epd_decoder,wire_length_um,2.48848e+06
epd_decoder_128,bench_depth,80
epd_decoder_128,bench_eof_to_trailer_cycles,25026
epd_decoder_128,bench_idle_end_ns,24463
epd_decoder_128,bench_idle_start_ns,16463
epd_decoder_128,bench_pass_cycles,10253
epd_decoder_128,cell_area_um2,850128
epd_decoder_128,core_area_um2,3.57701e+06
epd_decoder_128,die_area_um2,3.63301e+06
epd_decoder_128,excepted_endpoints,87
epd_decoder_128,exceptions,10
epd_decoder_128,hold_slack_ns,0.005946
epd_decoder_128,max_delays_ns,9.8125
epd_decoder_128,pass_cycles_at_64_pulses,8202.4
epd_decoder_128,period_ns,7.8125
epd_decoder_128,power_mw,65.6127
epd_decoder_128,setup_slack_ns,0.085645
epd_decoder_128,synth_cells,42621
epd_decoder_128,timed_endpoints,40814
epd_decoder_128,wire_length_um,2.48848e+06
epd_decoder_eco,bench_depth,80
epd_decoder_eco,bench_eof_to_trailer_cycles,25025
epd_decoder_eco,bench_idle_end_ns,25423
epd_decoder_eco,bench_idle_start_ns,17423
epd_decoder_eco,bench_pass_cycles,10253
epd_decoder_eco,cell_area_um2,787762
epd_decoder_eco,core_area_um2,3.57701e+06
epd_decoder_eco,die_area_um2,3.63301e+06
epd_decoder_eco,excepted_endpoints,76
epd_decoder_eco,exceptions,9
epd_decoder_eco,hold_slack_ns,0.029611
epd_decoder_eco,max_delays_ns,8.333
epd_decoder_eco,pass_cycles_at_64_pulses,8202.4
epd_decoder_eco,period_ns,8.333
epd_decoder_eco,power_mw,59.7551
epd_decoder_eco,setup_slack_ns,0.199925
epd_decoder_eco,synth_cells,42580
epd_decoder_eco,timed_endpoints,41037
epd_decoder_eco,wire_length_um,2.4471e+06
epd_decoder_spares,bench_depth,80
epd_decoder_spares,bench_eof_to_trailer_cycles,25026
epd_decoder_spares,bench_idle_end_ns,24463
epd_decoder_spares,bench_idle_start_ns,16463
epd_decoder_spares,bench_pass_cycles,10253
epd_decoder_spares,cell_area_um2,825958
epd_decoder_spares,core_area_um2,3.57701e+06
epd_decoder_spares,die_area_um2,3.63301e+06
epd_decoder_spares,excepted_endpoints,76
epd_decoder_spares,exceptions,9
epd_decoder_spares,hold_slack_ns,0.018445
epd_decoder_spares,max_delays_ns,7.8125
epd_decoder_spares,pass_cycles_at_64_pulses,8202.4
epd_decoder_spares,period_ns,7.8125
epd_decoder_spares,power_mw,63.5721
epd_decoder_spares,setup_slack_ns,0.127651
epd_decoder_spares,synth_cells,42580
epd_decoder_spares,timed_endpoints,41037
epd_decoder_spares,wire_length_um,2.47237e+06
