# Run pass8: hold buffers at the input ports, taken out of the global route stage's database
# Removes the hold buffers that an input port drives, holds the port nets from repair, and repairs
# hold and then setup again on the global routes. Environment as for the flow stages.
source $::env(USR_ROOT)/flow/setup.tcl
read_views
read_db $build/global_routed.odb
set_parasitics_defaults
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $root/constraints/usr_func.sdc
estimate_parasitics -global_routing
set block [ord::get_db_block]
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4_ASAP7*}]

# Report slack and failing endpoints
proc rep {label} {
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set failing [llength [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    puts [format "EXP %-16s setup %.1f ps TNS %.1f ns failing %d hold %.1f ps" $label $wns [expr {$tns / 1000.0}] $failing $hold]
}
rep start

# Remove the hold buffers on the input port nets
set names {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match hold* [[$iterm getInst] getName]]} {
            lappend names [[$iterm getInst] getName]
        }
    }
}
puts "EXP [llength $names] hold buffers on input port nets"
global_route -start_incremental
if {[llength $names]} {
    remove_buffers {*}$names
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
        set_dont_touch [get_nets [[$bterm getNet] getName]]
    }
}
global_route -end_incremental
estimate_parasitics -global_routing
rep removed

# Repair hold and setup again
set delay_cells [get_lib_cells {*/HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
global_route -start_incremental
repair_timing -hold -hold_margin 10 -allow_setup_violations
repair_timing -setup -repair_tns 5 -max_iterations 100 -skip_last_gasp
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
rep repaired
