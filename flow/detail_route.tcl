# USR detailed routing and fill

source [file dirname [info script]]/setup.tcl
read_views
read_db $build/global_skewed.odb
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Route in detail on M2 to M7
# The router stops after 30 iterations, which bounds its time on a design of this size; the
# markers it leaves are counted below and judged by the sign-off DRC.
set_routing_layers -signal M2-M7 -clock M4-M7
set route_options [list -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log \
    -drc_report_iter_step 5 -verbose 1 \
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
