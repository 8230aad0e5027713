# Run pass9: scan chains ordered by clock leaf on the saved tree, judged by the hold misses left
# Environment as for the flow stages.
source $::env(USR_ROOT)/flow/setup.tcl
read_views
read_db $build/cts_setup.odb
set_parasitics_defaults
set block [ord::get_db_block]
set reports $build/reports
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $root/constraints/usr_func.sdc
estimate_parasitics -placement
source $root/flow/hold_classes.tcl
source $root/flow/scan_reorder.tcl
proc rep {label} {
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "EXP %-16s setup %.1f ps TNS %.1f ns hold %.1f ps" $label $wns [expr {$tns / 1000.0}] $hold]
}
rep start
reorder_scan_chains 16
estimate_parasitics -placement
rep reordered
report_hold_classes $reports/exp_order_hold_classes.rpt
unset_case_analysis [get_ports {scan_en scan_mode}]
report_hold_classes $reports/exp_order_hold_classes_shift.rpt
