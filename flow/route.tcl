# USR routing and fill

source [file dirname [info script]]/setup.tcl
read_built_stage cts
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

proc report_slack {label} {
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "USR route: %-14s setup WNS %.1f ps, TNS %.1f ns, hold WNS %.1f ps" $label $wns [expr {$tns / 1000.0}] $hold]
}

# Route globally on M2 to M7
# M7 is the top signal layer, and M8 and M9 carry only the supply straps. Clocks keep to M4 and
# above. The router must end without overflow, so no congestion is allowed.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $reports/route_congestion.rpt -congestion_iterations 30 -verbose

# Time the global routes
estimate_parasitics -global_routing
report_slack "global route"
report_checks -corner slow -path_delay max -group_path_count 3 > $reports/route_setup_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 3 > $reports/route_hold_fast.rpt

# Repair antennas on the global routes
# The kit's technology LEF states no antenna rules and has no diode cell, so only layer jumpers
# can serve, and only where the check finds a violation.
set antennas [check_antennas -report_file $reports/route_antennas_global.rpt]
puts "USR route: $antennas antenna violations on the global routes"
if {$antennas} {
    repair_antennas -jumper_only -iterations 3
    check_placement -verbose
}
stage_done global_routed

# Route in detail on M2 to M7
# The router stops after 30 iterations, which bounds its time on a design of this size; the
# markers it leaves are counted below and judged by the sign-off DRC.
set route_options [list -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log \
    -bottom_routing_layer M2 -top_routing_layer M7 -drc_report_iter_step 5 -verbose 1 \
    -droute_end_iter [expr {[info exists ::env(USR_DROUTE_END_ITER)] ? $::env(USR_DROUTE_END_ITER) : 30}]]
detailed_route {*}$route_options

# Repair antennas on the detailed routes
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
puts "USR route: $antennas antenna violations after detailed route"
if {$antennas} {
    repair_antennas -jumper_only -iterations 3
    detailed_route {*}$route_options
}

# Count the router's markers
set markers 0
if {[file exists $reports/route_drc.rpt]} {
    set file [open $reports/route_drc.rpt]
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $file
}
puts "USR route: $markers router markers left"

# Fill every row
# Plain fillers only, because decap cells placed after routing can break spacing to the wires.
# Each threshold voltage needs fillers of its own, or the filler placement stops with DPL-0050.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Save the routes before any extraction
stage_done route
write_def $build/route.def
puts "USR route: wrote $build/route.def"
