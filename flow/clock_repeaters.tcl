# USR repeaters on long clock nets

proc clock_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Worst slew in ps at the loads of a net
proc clock_net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slew [get_property $pin slew_max]
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
}

# Drive each half of a slow clock net's loads from a repeater of its own
# The gated clock split of the tree stage hangs every subtree buffer of a gate on the gate's
# first buffer, so that one net can reach 170 um, where its wire resistance alone takes the slew
# past the limit. Each half of the loads, split across the longer side, gets a repeater of the
# driver's cell midway between the driver and the half's centre. Both halves gain the same buffer,
# so the subtree's branches stay balanced.
proc repeat_slow_clock_nets {limit} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [clock_net_driver $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        if {[llength [$net getITerms]] < 3} continue
        set slew [clock_net_slew $net]
        if {$slew > $limit} {
            lappend found [list $net $driver $slew]
        }
    }
    set added 0
    foreach entry $found {
        lassign $entry net driver slew
        set cell [[[$driver getInst] getMaster] getName]
        lassign [iterm_center $driver] driver_x driver_y
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lappend loads [concat [iterm_center $iterm] [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]]
        }
        lassign [span_of $loads] width height
        set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
        set half [expr {[llength $sorted] / 2}]
        set index 0
        foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
            incr index
            set center_x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group])}]
            set center_y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group])}]
            set x [expr {($driver_x + $center_x) / 2.0 / $dbu}]
            set y [expr {($driver_y + $center_y) / 2.0 / $dbu}]
            regsub -all {[][\\]} "[[$driver getInst] getName]_repeater_$index" {} name
            set pins {}
            foreach item $group {
                lappend pins [get_pins [lindex $item 2]]
            }
            insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $pins \
                -location [list $x $y] -buffer_name $name -net_name ${name}_net
            # Find the repeater from a load, since insert_buffer appends a number to the names
            set branch [[lindex $group 0 3] getNet]
            set repeater [[clock_net_driver $branch] getInst]
            if {![string match ${name}* [$repeater getName]]} {
                error "USR eco: [lindex $group 0 2] is not driven by a repeater after insert_buffer"
            }
            $branch setSigType CLOCK
            incr added
        }
        puts [format "USR eco: clock net %s, %.1f ps at its loads, %d loads on 2 repeaters of %s" \
            [$net getName] $slew [llength $loads] $cell]
    }
    return $added
}
