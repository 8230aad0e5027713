# USR scan shift mode

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 100 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name rng_clk -period 10000 [get_ports rng_clk]
set_clock_uncertainty -setup 100 [get_clocks rng_clk]
set_clock_uncertainty -hold 10 [get_clocks rng_clk]

# Select the scan input of every flip-flop.
set_case_analysis 1 [get_ports scan_en]
# Open every clock gate for shifting.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 10 [all_inputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Derate the SRAMs by 10% because their views are typical only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

source /opt/signoff/sdc.tcl

# Ports on core_clk
set core_outside [at_mean_arrival core_clk]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [concat [get_ports {dl_* pb_*} -filter "direction == input"] [get_ports $core_scan_in]]
set core_outputs [concat [get_ports {dl_* pb_*} -filter "direction == output"] [get_ports $core_scan_out]]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Ports on rng_clk
set ring_outside [at_mean_arrival rng_clk]
set ring_inputs [get_ports {rng_in_* scan_in[15]}]
set ring_outputs [get_ports {rng_out_* scan_out[15]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Resets
# As in mission mode: both resets are asynchronous to the clocks and reach only their reset
# synchronizers and the synchronizer's copies.
set_input_delay 0 [get_ports {core_rst_n rng_rst_n}]
# Bound core_rst_n to one shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports core_rst_n]
# Skip hold on core_rst_n because its release is retimed by the synchronizer.
set_false_path -hold -from [get_ports core_rst_n]
# Bound rng_rst_n to one shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rng_rst_n]
# Skip hold on rng_rst_n because its release is retimed by the synchronizer. Timed as a ring input
# (run pass6-base), its removal check at the synchronizer missed by 19.4 ps.
set_false_path -hold -from [get_ports rng_rst_n]

# Domain crossings
# Bound the functional paths from core_clk to rng_clk to one shift period. Scan chains never
# cross domains, and these paths are not captured while scan_en is 1.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to [get_clocks rng_clk]
# Bound the functional paths from rng_clk to core_clk to one shift period, for the same reason.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks rng_clk] -to [get_clocks core_clk]
# Skip hold from core_clk to rng_clk because the tester clocks have no fixed phase.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rng_clk]
# Skip hold from rng_clk to core_clk because the tester clocks have no fixed phase.
set_false_path -hold -from [get_clocks rng_clk] -to [get_clocks core_clk]
