# Run pass11: a second setup repair on the final revision's skewed global routes, with incremental
# global routing open during the repair, so that the cells it adds and resizes are timed on their
# own global routes, then legalized and routed.
# Environment as for the flow stages, plus OUT (the database to write).
source $::env(USR_ROOT)/flow/setup.tcl
read_built_stage global_skewed
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4_ASAP7*}]
proc report_slack {label} {
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "PASS11 %-16s setup WNS %.1f ps, TNS %.1f ns, hold WNS %.1f ps" $label $wns [expr {$tns / 1000.0}] $hold]
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 30
estimate_parasitics -global_routing
report_slack "routed"
global_route -start_incremental
repair_timing -setup -repair_tns 5 -max_iterations 100 -skip_last_gasp -verbose
report_slack "setup repaired"
detailed_placement
global_route -end_incremental -congestion_report_file $::env(OUT).congestion.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_slack "legalized"
report_checks -corner slow -path_delay max -group_path_count 3 -format full_clock_expanded > $::env(OUT).setup.rpt
write_db $::env(OUT)
