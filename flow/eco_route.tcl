# USR routing of the ECO repair

source [file dirname [info script]]/setup.tcl
read_views
set round [expr {[info exists ::env(USR_ECO_ROUND)] ? $::env(USR_ECO_ROUND) : 1}]
set stage [expr {$round == 1 ? "eco" : "eco$round"}]
read_db $build/${stage}_repaired.odb
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M4-M7

# Route the changed nets globally
# The repair session unwires every net whose pins changed or moved and opens no incremental global
# routing (flow/eco.tcl). Here incremental global routing is opened on the stored guides, each
# unwired net is marked as changed by taking one of its pins off and on again, and only those nets
# get new guides; every other net keeps the guide of the routing stage. A new global route of
# every net moved the routed base from +0.7 to -23.6 ps of setup and hold at FF from +1.3 to
# -27.8 ps (run eco14-base), since the clock nets and every other net took new routes.
set_global_routing_layer_adjustment M2-M7 0.25
proc pin_count {net} {
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}
global_route -start_incremental

# Mark every unwired net for new guides
# A net that the repair session created has no guide, and the incremental router ignores it when
# one of its pins is taken off and on again: the routed base and final revision of run eco14 kept
# 105 and 172 such nets without a wire, and the router reported no marker. Each of them is built
# again here as a new net with the same pins, which the router then takes as new.
set changed 0
set rebuilt 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [pin_count $net] < 2} continue
    if {[llength [$net getGuides]]} {
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $net
        incr changed
        continue
    }
    set name [$net getName]
    set type [$net getSigType]
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    $net rename ${name}_old
    set copy [odb::dbNet_create $block $name]
    $copy setSigType $type
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $copy
    }
    foreach bterm $bterms {
        $bterm disconnect
        $bterm connect $copy
    }
    odb::dbNet_destroy $net
    incr rebuilt
}
puts "USR eco: $changed unwired nets marked for global routing, $rebuilt new nets built again"
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt

# Stop on a net without a guide
set unguided {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [pin_count $net] >= 2 && ![llength [$net getGuides]] && [$net getWire] eq "NULL"} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided]} {
    error "USR eco: [llength $unguided] nets without a guide, first [lrange $unguided 0 9]"
}

# Route every net again in detail
# The detailed router takes up every regular net again however few have changed. Left with their
# wires on the routed base, the unchanged nets took it to 22 GB at a fifth of its first iteration,
# close to the 27.5 GB peak of the full route of run pass13, and with them kept on a later repair
# it counted 3,293,352 markers at 30% (run eco-base). The detailed wires of every signal net are
# therefore removed, and the block is routed in detail from the guides.
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
}
puts "USR eco: detailed wires of $destroyed nets removed"
set route_options [list -output_drc $reports/${stage}_drc.rpt -output_maze $reports/${stage}_maze.log \
    -drc_report_iter_step 5 -verbose 1 \
    -droute_end_iter [expr {[info exists ::env(USR_DROUTE_END_ITER)] ? $::env(USR_DROUTE_END_ITER) : 30}]]
detailed_route {*}$route_options

# Repair antennas on the new routes
# Rerouted long nets can break the antenna rule again, so the check and repair are repeated up to
# three times.
for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas -report_file $reports/${stage}_antennas.rpt]
    puts "USR eco: $antennas antenna violations after routing round $round"
    if {!$antennas} break
    repair_antennas -jumper_only -iterations 3
    detailed_route {*}$route_options
}
if {$antennas} {
    set antennas [check_antennas -report_file $reports/${stage}_antennas.rpt]
    puts "USR eco: $antennas antenna violations left"
}

# Count the router's markers
set markers 0
if {[file exists $reports/${stage}_drc.rpt]} {
    set file [open $reports/${stage}_drc.rpt]
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $file
}
puts "USR eco: $markers router markers left"

# Stop on a net without a wire
set unrouted {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [pin_count $net] >= 2 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "USR eco: [llength $unrouted] nets without a wire after routing, first [lrange $unrouted 0 9]"
}
puts "USR eco: every net of two pins or more has a wire"

# Fill every row
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

stage_done $stage
write_def $build/$stage.def
puts "USR eco: wrote $build/$stage.def"
