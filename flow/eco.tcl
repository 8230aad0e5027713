# USR timing repair on the routed database

source [file dirname [info script]]/setup.tcl
read_views

# Pick the round
# The first round repairs the routed database, and each later round the previous round's result,
# whose repaired nets are then extracted from their routes.
set round [expr {[info exists ::env(USR_ECO_ROUND)] ? $::env(USR_ECO_ROUND) : 1}]
set stage [expr {$round == 1 ? "eco" : "eco$round"}]
set input [expr {$round == 1 ? "route" : ($round == 2 ? "eco" : "eco[expr {$round - 1}]")}]
puts "USR eco: round $round reads $input.odb"
read_db $build/$input.odb
set_parasitics_defaults

# Estimate clock wires on M5
# The platform estimates clock wires at 51 ohm/um, where the clock layers M4 to M7 have 12 to
# 20. New clock nets, such as the repeaters' below, are timed from the estimate until routed.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Keep repair off the cells that synthesis may not use, and off SLVT
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4_ASAP7* */*_ASAP7_75t_SL}]
set_routing_layers -signal M2-M7 -clock M4-M7

proc report_slack {label} {
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "USR eco: %-14s setup WNS %.1f ps, TNS %.1f ns, hold WNS %.1f ps" $label $wns [expr {$tns / 1000.0}] $hold]
}

# Take out the fillers
# They go before the parasitics are estimated. Removed after them, incremental routing stopped
# with EST-0104 (inconsistent parasitics state).
remove_fillers

# Time the extracted routes
# The extracted parasitics replace the placement estimates on every routed net. A net that a
# repair changes is estimated again from its placement. Global-route estimates are not read for
# the whole block, because with them repair_design stopped at once with RSZ-0074 (a global route
# that reached 1 of a net's 2 pins).
define_process_corner -ext_model_index 0 X

# Extract the routes, and estimate every unrouted net from its placement
# read_spef leaves a net without wires at zero parasitics. On the base of run eco14 the six nets
# of the clock repeaters then put three codeword counters' clocks 100 ps early, and hold repair
# took 128 buffers for scan paths that were not short. Each corner's placement estimate of such
# a net is therefore written into the extracted file (flow/spef_fill.py).
proc extract_routes {} {
    global build stage platform root
    estimate_parasitics -placement -spef_file $build/${stage}_estimate.spef
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/${stage}_extracted.spef
    foreach corner {slow fast} {
        exec python3 $root/flow/spef_fill.py $build/${stage}_extracted.spef \
            $build/${stage}_estimate_$corner.spef $build/${stage}_routed_$corner.spef >@ stdout
        read_spef -corner $corner $build/${stage}_routed_$corner.spef
    }
}
extract_routes
set ::clock_tree_built 1
read_sdc $root/constraints/usr_func.sdc
report_slack "routed"
report_checks -corner slow -path_delay max -group_path_count 3 > $reports/${stage}_routed_setup_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 3 > $reports/${stage}_routed_hold_fast.rpt

# Record every cell and the pins of every net
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
array set cell_before {}
foreach inst [$block getInsts] {
    set cell_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
array set pins_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins_before([$net getName]) [net_pins $net]
}

# Repair on the routed design
# The repair runs without incremental global routing, and the nets it changes are timed from
# their placement. With incremental routing opened on the routed database, repair_timing stopped
# with GRT-0703 (no segment that connects to the pin position) on both routed databases of run
# pass14 once it took every violating endpoint or a setup margin; it had run through only with 5%
# of the endpoints and no margin. The routing session gives every net a new global route
# (flow/eco_route.tcl).

# Move scan chain ends near the mean clock arrival
# The sign-off holds chain ends to the port register skew limit (flow/scan_ends.tcl). An end more
# than 30 ps from the mean changes place with the nearest cell of its chain within 15 ps, at both
# corners; the new scan paths get their hold repair below.
source [file dirname [info script]]/scan_reorder.tcl
source [file dirname [info script]]/scan_ends.tcl
set moved [place_scan_chain_ends 16 30.0 15.0]

# Add repeaters on clock nets over 300 ps of slew
# The 20 ps below the limit of 320 ps are kept for the new routes, which this session times from
# placement. On the extracted routes of the base of run eco14 this timer read 364.8 ps at the
# worst pin, as the sign-off did.
source [file dirname [info script]]/clock_split.tcl
source [file dirname [info script]]/clock_repeaters.tcl
set repeaters [repeat_slow_clock_nets 300.0]
puts "USR eco: $repeaters clock repeaters added"

# Time the reconnected nets from placement
# The reconnected nets still carry the parasitics of their old pins, and repair_design stops with
# EST-0104 while the estimator holds them as invalid. Their wires are removed, and they are timed
# from placement until routed.
if {$moved || $repeaters} {
    set cleared 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set name [$net getName]
        if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts "USR eco: wires of $cleared reconnected nets removed"
    extract_routes
}
report_slack "chain ends moved"
# Repair slew and load with the scan controls freed
# Held at 0 by case analysis, scan_en and scan_mode carry no slew in the timer, so the repair
# left their trees alone, while the sign-off of run pass4-base found 1.7 ns at the scan_mode
# tree's first buffers.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
report_slack "design repaired"


# Repair setup
# Every violating endpoint is taken: with the 5% of the tree stage, the routed base of run pass14
# kept 139 of its 146 endpoints and ended at -9.6 ps. The margin of 2 ps covers the difference
# between this timer and the sign-off, which read the same worst slack on that database.
repair_timing -setup -repair_tns 100 -setup_margin 2 -max_iterations 100 -skip_last_gasp -verbose
report_slack "setup repaired"

# Repair hold in mission and shift modes
# The routes are extracted here, and no delay cell may take a path below zero setup slack, as
# after the clock tree. The margin of 3 ps is for the typical corner, which this session does not
# load: on the routed final revision of run pass14 the sign-off read scan paths between codeword
# counters 1.8 ps worse at TT than at SS.
# Read the hold uncertainty of shift mode
# The shift constraints give core_clk more hold uncertainty than mission mode. Repaired under the
# mission value, the link inputs of the base of run eco14 read -2.0 ps at FF in shift mode.
proc hold_uncertainty {sdc clock} {
    set file [open $sdc]
    set text [read $file]
    close $file
    if {![regexp "set_clock_uncertainty -hold (\\S+) \\\[get_clocks $clock\\\]" $text -> value]} {
        error "USR eco: no hold uncertainty of $clock in $sdc"
    }
    return $value
}
set mission_hold [hold_uncertainty $root/constraints/usr_func.sdc core_clk]
set shift_hold [hold_uncertainty $root/constraints/usr_shift.sdc core_clk]
proc enter_shift {} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    set_clock_uncertainty -hold $::shift_hold [get_clocks core_clk]
}
proc leave_shift {} {
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    set_clock_uncertainty -hold $::mission_hold [get_clocks core_clk]
}

set delay_cells [get_lib_cells {*/HB3xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 3 -verbose
enter_shift
repair_timing -hold -hold_margin 3 -verbose
leave_shift
set_dont_use $delay_cells

# Repair what the delay cells left with plain buffers
# The repair takes a delay cell for every hold buffer, and where a path's setup slack cannot take
# that cell's delay at the slow corner it leaves the endpoint as it is. After the tree of run
# pass12-base it left 85 link port registers at up to -11.4 ps, with 54 to 89 ps of setup slack.
# With the delay cells barred again, a second pass in each mode uses plain buffers: on that
# database it repaired all 195 endpoints under zero with 185 buffers, and setup did not change
# (runs/pass12/hold_buffers.tcl).
repair_timing -hold -hold_margin 3 -verbose
enter_shift
repair_timing -hold -hold_margin 3 -verbose
leave_shift

# Buffer the data pins that hold repair left
# repair_timing -hold stops at a few input port registers (RSZ-0064) whose setup slack at SS can
# still take a buffer: in the second round on the final revision it left u_link_rx.link_data[11]
# at -10.2 ps at FF with 73.8 ps of setup slack. Each endpoint under zero gets a BUFx2 at its data
# pin, in RVT where its setup slack is over 50 ps and in LVT over 38 ps, the cell's delay at SS
# and 10 ps more. insert_buffer appends a number to the names.
proc buffer_hold_endpoints {} {
    set found {}
    foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
        lappend found [list [get_property $path_end endpoint] [get_property $path_end slack]]
    }
    set added 0
    foreach entry $found {
        lassign $entry pin hold
        # Read each setup slack at once: a later find_timing_paths frees the path ends before it
        set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0] slack]
        set cell ""
        foreach {candidate least} {BUFx2_ASAP7_75t_R 50.0 BUFx2_ASAP7_75t_L 38.0} {
            if {$setup > $least} {
                set cell $candidate
                break
            }
        }
        if {$cell eq ""} {
            puts [format "USR eco: %s hold %.1f ps, setup %.1f ps, left" [get_full_name $pin] $hold $setup]
            continue
        }
        insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins [list $pin] \
            -buffer_name hold_pin -net_name hold_pin_net
        incr added
        puts [format "USR eco: %s hold %.1f ps, setup %.1f ps, %s at the pin" [get_full_name $pin] $hold $setup $cell]
    }
    return $added
}
buffer_hold_endpoints
enter_shift
buffer_hold_endpoints
leave_shift
report_slack "hold repaired"

# Legalize only new and resized cells
# Every other cell is locked, so that the routes around it stay valid.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists cell_before($name)] || [lindex $cell_before($name) 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "USR eco: [llength $changed] cells new or resized"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Unroute every net whose pins changed or moved
# A cell that changed only its threshold voltage keeps its nets' wires, because the kit's L, R
# and SL cells differ only in their implant layers and have the same pin shapes.
proc cell_footprint {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} footprint
    return $footprint
}
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set reroute [expr {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]}]
    if {!$reroute} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set before $cell_before([$inst getName])
            if {[lindex $before 1] ne [$inst getLocation] || [lindex $before 2] ne [$inst getOrient]
                || [cell_footprint [lindex $before 0]] ne [cell_footprint [[$inst getMaster] getName]]} {
                set reroute 1
                break
            }
        }
    }
    if {$reroute && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
}
puts "USR eco: $unrouted nets unrouted for the repair"

# The routes are made in a session of its own (flow/eco_route.tcl), because in this one, with the
# extracted parasitics and the timer loaded, the detailed router grew to 34 GB and was stopped by
# the kernel.
stage_done ${stage}_repaired
