name,figure,value
usr-fcs,bench_core_init_cycles,261
usr-fcs,bench_idle_exit_cycles,62
usr-fcs,bench_link_stall_cycles,0
usr-fcs,bench_stall_cycles_bank_change,0
usr-fcs,bench_stall_cycles_bank_rotation,0
usr-fcs,bench_stall_cycles_cut_header,0
usr-fcs,bench_stall_cycles_header_last_byte,0
usr-fcs,bench_stall_cycles_header_only,0
usr-fcs,bench_stall_cycles_one_beat,0
usr-fcs,bench_stall_cycles_pdu_boundary,0
usr-fcs,bench_stall_cycles_same_bank,0
usr-fcs,bench_stall_cycles_two_beat_56,0
usr-fcs,cell_area_um2,32405.8
usr-fcs,core_area_um2,76631.4
usr-fcs,die_area_um2,77848.9
usr-fcs,excepted_endpoints,334
usr-fcs,exceptions,16
usr-fcs,hold_slack_ns,-0.014242
usr-fcs,max_delays_ns,14.8889
usr-fcs,period_ns,0.888889
usr-fcs,power_mw,189.506
usr-fcs,setup_slack_ns,-0.366196
usr-fcs,synth_cells,171766
usr-fcs,timed_endpoints,152142
usr-fcs,wire_length_um,1.93743e+06
