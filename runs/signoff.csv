name,figure,value
usr-base,bench_beats_per_cycle_bank_random,0.974
usr-base,bench_beats_per_cycle_bank_sweep,0.566
usr-base,bench_beats_per_cycle_workload,1
usr-base,bench_core_init_cycles,261
usr-base,bench_idle_exit_cycles,56
usr-base,bench_link_stall_cycles,3179
usr-base,bench_stall_cycles_bank_change,0
usr-base,bench_stall_cycles_bank_random,108
usr-base,bench_stall_cycles_bank_rotation,0
usr-base,bench_stall_cycles_bank_sweep,3071
usr-base,bench_stall_cycles_cut_header,0
usr-base,bench_stall_cycles_header_last_byte,0
usr-base,bench_stall_cycles_header_only,0
usr-base,bench_stall_cycles_one_beat,0
usr-base,bench_stall_cycles_pdu_boundary,0
usr-base,bench_stall_cycles_same_bank,0
usr-base,bench_stall_cycles_two_beat_56,0
usr-base,bench_stall_cycles_workload,0
usr-base,cell_area_um2,27365.4
usr-base,core_area_um2,76631.4
usr-base,die_area_um2,77848.9
usr-base,excepted_endpoints,356
usr-base,exceptions,20
usr-base,hold_slack_ns,-0.007713
usr-base,max_delays_ns,14.8889
usr-base,period_ns,0.888889
usr-base,power_mw,183.715
usr-base,setup_slack_ns,-0.038535
usr-base,synth_cells,142559
usr-base,timed_endpoints,135692
usr-base,wire_length_um,1.84669e+06
usr-fcs,bench_beats_per_cycle_bank_random,0.974
usr-fcs,bench_beats_per_cycle_bank_sweep,0.566
usr-fcs,bench_beats_per_cycle_workload,1
usr-fcs,bench_core_init_cycles,261
usr-fcs,bench_idle_exit_cycles,62
usr-fcs,bench_link_stall_cycles,3179
usr-fcs,bench_stall_cycles_bank_change,0
usr-fcs,bench_stall_cycles_bank_random,108
usr-fcs,bench_stall_cycles_bank_rotation,0
usr-fcs,bench_stall_cycles_bank_sweep,3071
usr-fcs,bench_stall_cycles_cut_header,0
usr-fcs,bench_stall_cycles_header_last_byte,0
usr-fcs,bench_stall_cycles_header_only,0
usr-fcs,bench_stall_cycles_one_beat,0
usr-fcs,bench_stall_cycles_pdu_boundary,0
usr-fcs,bench_stall_cycles_same_bank,0
usr-fcs,bench_stall_cycles_two_beat_56,0
usr-fcs,bench_stall_cycles_workload,0
usr-fcs,cell_area_um2,31484.3
usr-fcs,core_area_um2,76631.4
usr-fcs,die_area_um2,77848.9
usr-fcs,excepted_endpoints,360
usr-fcs,exceptions,20
usr-fcs,hold_slack_ns,-0.01594
usr-fcs,max_delays_ns,14.8889
usr-fcs,period_ns,0.888889
usr-fcs,power_mw,195.741
usr-fcs,setup_slack_ns,-0.070234
usr-fcs,synth_cells,172152
usr-fcs,timed_endpoints,152222
usr-fcs,wire_length_um,1.95263e+06
