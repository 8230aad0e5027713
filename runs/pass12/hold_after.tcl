# Run pass12: hold repair after the skew stage's last setup repair
source $::env(USR_ROOT)/flow/setup.tcl
read_built_stage global_skewed
set block [ord::get_db_block]
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4_ASAP7*}]

proc report_slack {label} {
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "USR exp: %-16s setup WNS %.1f ps, TNS %.1f ns, hold WNS %.1f ps" $label $wns [expr {$tns / 1000.0}] $hold]
}

# Time the stage's database on its global routes
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 30
estimate_parasitics -global_routing
report_slack "skew stage"

# Repair hold again, delay cells first, then plain buffers
set delay_cells [get_lib_cells {*/HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10 -verbose
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin 10 -verbose
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_dont_use $delay_cells
repair_timing -hold -hold_margin 10 -verbose
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin 10 -verbose
set_case_analysis 0 [get_ports {scan_en scan_mode}]
report_slack "hold repaired"

# Legalize and route the changes
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_slack "legalized"
report_checks -corner slow -path_delay max -group_path_count 3 -format end
report_checks -corner fast -path_delay min -group_path_count 3 -format end
