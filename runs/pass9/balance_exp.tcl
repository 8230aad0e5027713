# Run pass9: clock branch balance on the saved tree, judged by the hold misses it leaves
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
source $root/runs/pass9/clock_balance.tcl
proc rep {label} {
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "EXP %-16s setup %.1f ps TNS %.1f ns hold %.1f ps" $label $wns [expr {$tns / 1000.0}] $hold]
}
rep start
report_clock_balance core_clk $reports/exp_balance_before.rpt
balance_clock_sinks core_clk 15 4 BUFx2_ASAP7_75t_L
report_clock_balance core_clk $reports/exp_balance_after.rpt
detailed_placement
estimate_parasitics -placement
read_sdc $root/constraints/usr_func.sdc
estimate_parasitics -placement
rep balanced
report_clock_skew -setup
report_clock_skew -hold
report_hold_classes $reports/exp_balance_hold_classes.rpt
