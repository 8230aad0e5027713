# ECO route with the unchanged nets held

source [file dirname [info script]]/setup.tcl
read_views
read_db $build/eco_repaired.odb
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M4-M7

# Count the nets left without wires
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts "USR eco: $unrouted nets to route"

# Hold a net's wires as special wiring
# The detailed router takes up every regular net again, however few have changed. On the routed
# base it grew to 22 GB at a fifth of its first iteration. Each unchanged net therefore gets a
# copy of its wires as special wiring, which the router reads as fixed shapes, and its own wire
# is detached until the route has ended. Its guides are taken off for that time too, because
# the router checks the guides of special nets against their pins and stopped with DRT-0218.
proc hold_net {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set box [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
        }
    }
    set guides {}
    foreach guide [$net getGuides] {
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
            [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    return [list $wire $guides]
}

proc release_net {net held} {
    lassign $held wire guides
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
    foreach guide $guides {
        lassign $guide layer via_layer box congested jumper to_term
        set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $copy setIsJumper $jumper
        $copy setIsConnectedToTerm $to_term
    }
}

# Route the changed nets in detail
# The router cannot move a held net, so a held net that blocks a changed one is released without
# its wires and the route is run again, up to three times. Such a net either keeps a marker
# against a changed net, or it has the only way into a pin that a legalized cell now crowds,
# and the router then stops with DRT-1231 (pin without access point). Each attempt stops after
# 10 iterations, because markers against held nets stay to the last one, and only a route whose
# markers involve no held net is given the full number.
proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
    }
    return $net
}

proc route_changed {options} {
    set block [ord::get_db_block]
    set drc_report [dict get $options -output_drc]
    set held {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set held $net [hold_net $net]
        }
    }
    puts "USR eco: [dict size $held] unchanged nets held"
    set full_iterations [dict get $options -droute_end_iter]
    set iterations [expr {min($full_iterations, 10)}]
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        dict set options -droute_end_iter $iterations
        file delete -force $drc_report
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$options} message]
        set log [utl::teeStringEnd]

        # Find the held nets in the way
        set nets {}
        if {$failed} {
            foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
                set iterm [$block findITerm $pin]
                if {$iterm ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
            if {$nets eq ""} {
                puts [join [regexp -all -inline -line {^\[ERROR.*$} $log] \n]
                error $message
            }
        } elseif {[file exists $drc_report]} {
            set file [open $drc_report]
            foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] {
                lappend nets [find_net $name]
            }
            close $file
        }
        set released 0
        foreach net [lsort -unique $nets] {
            if {$net ne "NULL" && [dict exists $held $net]} {
                release_net $net [dict get $held $net]
                odb::dbWire_destroy [$net getWire]
                dict unset held $net
                incr released
            }
        }
        puts "USR eco: route attempt $attempt [expr {$failed ? {stopped with DRT-1231} : {ended}}], $released held nets released"
        if {$released} continue
        if {$failed || $nets eq "" || $iterations == $full_iterations} break
        set iterations $full_iterations
    }
    if {$failed} {
        error "USR eco: detailed route still stops with DRT-1231"
    }
    dict for {net wire} $held {
        release_net $net $wire
    }
}

set route_options [list -output_drc $reports/eco_drc.rpt -output_maze $reports/eco_maze.log \
    -drc_report_iter_step 5 -verbose 1 \
    -droute_end_iter [expr {[info exists ::env(USR_DROUTE_END_ITER)] ? $::env(USR_DROUTE_END_ITER) : 30}]]
# Clear the saved pin access
# The router reads the access points that the routing stage saved and, with the unchanged nets
# held, stopped with DRT-0300 (preferred access point not found) while writing them back. It
# computes every access point again in any case, so the saved ones are cleared first.
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                set count [llength [$mpin getPinAccess]]
                for {set index 0} {$index < $count} {incr index} {
                    $mpin clearPinAccess $index
                }
            }
        }
    }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        $iterm clearPrefAccessPoints
    }
}

route_changed $route_options

# Repair antennas on the new routes
# Rerouted long nets can break the antenna rule again, so the check and repair are repeated up to
# three times.
for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
    puts "USR eco: $antennas antenna violations after routing round $round"
    if {!$antennas} break
    repair_antennas -jumper_only -iterations 3
    route_changed $route_options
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
