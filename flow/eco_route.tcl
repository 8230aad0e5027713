# USR routing of the ECO repair

source [file dirname [info script]]/setup.tcl
read_views
read_db $build/eco_repaired.odb
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M4-M7

# Route the changed nets
# The detailed router keeps the wires of every net that is still routed.
detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1 -droute_end_iter 30

# Repair antennas on the new routes
# Rerouted long nets can break the antenna rule again, so the check and repair are repeated up to
# three times.
for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
    puts "USR eco: $antennas antenna violations after routing round $round"
    if {!$antennas} break
    repair_antennas -jumper_only -iterations 3
    detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1 -droute_end_iter 30
}
if {$antennas} {
    set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
    puts "USR eco: $antennas antenna violations left"
}

# Count the router's markers
set markers 0
if {[file exists $reports/eco_drc.rpt]} {
    set file [open $reports/eco_drc.rpt]
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $file
}
puts "USR eco: $markers router markers left"

# Fill every row
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

stage_done eco
write_def $build/eco.def
puts "USR eco: wrote $build/eco.def"
