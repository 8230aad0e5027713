# USR scan chain ends near the mean clock arrival
#
# The sign-off takes scan_in and scan_out as ports in mission mode, so the first and last cell of
# each chain are port registers, held to the port register skew limit of 44.4 ps from the mean
# clock arrival at every corner. The scan stage stitches the chains by location and the clock tree
# stage keeps their ends, so a chain can start or end on a codeword counter register behind its
# clock gate: on the routed databases of run pass14 such registers sat 50 to 80 ps late. Here each
# chain end that lies more than the given offset from the mean at the slow or the fast corner
# changes place with the nearest cell of the same chain that lies within the pick offset at both
# corners. The chain keeps its cells, so every flip-flop stays scanned.
#
# Needs the timer with propagated clocks and scan_reorder.tcl (scan_chain_cells).

# Offsets in ps of a cell's clock arrival from the means, one for each corner of the dict
proc scan_end_offsets {cell means} {
    set pin [get_pins "[$cell getName]/CLK"]
    set vertex [lindex [$pin vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex rise 1]
    set offsets {}
    dict for {corner mean} $means {
        if {![dict exists $arrivals core_clk $corner]} {
            return ""
        }
        lappend offsets [expr {[sta::time_sta_ui [dict get $arrivals core_clk $corner]] - $mean}]
    }
    return $offsets
}

proc scan_end_worst {offsets} {
    set worst 0.0
    foreach offset $offsets {
        set worst [expr {max($worst, abs($offset))}]
    }
    return $worst
}

# The pin on the last cell's output net whose path leads to the scan output port: a buffer's input,
# or the port itself
proc scan_out_hop {index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set hop [$block findBTerm "scan_out\[$index\]"]
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "USR scan ends: scan_out\[$index\] has no driver"
        }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            return [list $inst $hop]
        }
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            error "USR scan ends: scan_out\[$index\] is driven through [$inst getName] ([[$inst getMaster] getName])"
        }
        set hop [$inst findITerm A]
        set net [$hop getNet]
    }
    error "USR scan ends: scan_out\[$index\] is more than 32 buffers from its chain"
}

# The pin on a cell's output net that begins the scan path to the target cell's scan input: the
# scan input itself, or the input of the first buffer or delay cell of the path
proc scan_link_start {net target} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {$inst eq $target && [[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set pending [list [[$inst findITerm Y] getNet]]
            while {[llength $pending]} {
                set pending [lassign $pending next]
                foreach load [$next getITerms] {
                    if {[$load isOutputSignal]} continue
                    set cell [$load getInst]
                    if {$cell eq $target && [[$load getMTerm] getName] eq "SI"} {
                        return $iterm
                    }
                    if {[regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
                        lappend pending [[$cell findITerm Y] getNet]
                    }
                }
            }
        }
    }
    error "USR scan ends: no scan path from [$net getName] to [$target getName]"
}

proc place_scan_chain_ends {chains limit_ps pick_ps} {
    set block [ord::get_db_block]
    set means [dict create slow [mean_clock_arrival core_clk slow] fast [mean_clock_arrival core_clk fast]]
    puts [format "USR scan ends: mean arrival %.1f ps at SS and %.1f ps at FF" [dict get $means slow] [dict get $means fast]]
    set swapped 0
    set left 0
    set ::scan_ends_pins 0
    for {set index 0} {$index < $chains} {incr index} {
        set cells [scan_chain_cells $index]
        set count [llength $cells]
        if {$count < 4} continue
        lassign [scan_out_hop $index] tail hop
        if {$tail ne [lindex $cells end]} {
            error "USR scan ends: chain $index ends on [[lindex $cells end] getName], scan_out on [$tail getName]"
        }
        set input [[[lindex $cells 0] findITerm SI] getNet]
        set ordered $cells
        foreach end [list 0 [expr {$count - 1}]] {
            set cell [lindex $ordered $end]
            set offsets [scan_end_offsets $cell $means]
            if {$offsets eq ""} {
                puts "USR scan ends: chain $index end [$cell getName] has no core_clk arrival and stays"
                continue
            }
            if {[scan_end_worst $offsets] <= $limit_ps} continue
            lassign [$cell getLocation] x0 y0
            set best -1
            set best_distance 0
            for {set position 1} {$position < $count - 1} {incr position} {
                set candidate [lindex $ordered $position]
                if {[string match *stage1* [$candidate getName]] || [string match *stage2* [$candidate getName]]} continue
                set candidate_offsets [scan_end_offsets $candidate $means]
                if {$candidate_offsets eq "" || [scan_end_worst $candidate_offsets] > $pick_ps} continue
                lassign [$candidate getLocation] x y
                set distance [expr {abs($x - $x0) + abs($y - $y0)}]
                if {$best < 0 || $distance < $best_distance} {
                    set best $position
                    set best_distance $distance
                }
            }
            if {$best < 0} {
                puts [format "USR scan ends: chain %d %s %s (%s ps) has no cell within %.1f ps" $index \
                    [expr {$end ? "tail" : "head"}] [$cell getName] [join [lmap o $offsets {format %.1f $o}] /] $pick_ps]
                incr left
                continue
            }
            set other [lindex $ordered $best]
            lset ordered $best $cell
            lset ordered $end $other
            puts [format "USR scan ends: chain %d %s %s (%s ps) changes place with %s (%s ps), %.1f um away" $index \
                [expr {$end ? "tail" : "head"}] [$cell getName] [join [lmap o $offsets {format %.1f $o}] /] \
                [$other getName] [join [lmap o [scan_end_offsets $other $means] {format %.1f $o}] /] [expr {$best_distance / 1000.0}]]
            incr swapped
        }
        if {$ordered eq $cells} continue

        # Reconnect the chain in the new order
        # Each link between two positions keeps its buffers and delay cells: a cell that takes a
        # position takes the scan input net of that position, and the first pin of the link out of
        # it moves to its output. A link without buffers joins the two cells' pins directly.
        set starts {}
        set direct {}
        set ends {}
        for {set position 1} {$position < $count} {incr position} {
            set start [scan_link_start [[[lindex $cells [expr {$position - 1}]] findITerm QN] getNet] [lindex $cells $position]]
            lappend starts $start
            lappend direct [expr {$start eq [[lindex $cells $position] findITerm SI]}]
            lappend ends [[[lindex $cells $position] findITerm SI] getNet]
        }
        set connect {}
        set moves {}
        for {set position 0} {$position < $count} {incr position} {
            set changed [expr {[lindex $ordered $position] ne [lindex $cells $position]}]
            set before_changed [expr {$position > 0 && [lindex $ordered [expr {$position - 1}]] ne [lindex $cells [expr {$position - 1}]]}]
            if {$position == 0} {
                if {$changed} {
                    lappend connect [[lindex $ordered 0] findITerm SI] $input
                }
                continue
            }
            set link [expr {$position - 1}]
            if {[lindex $direct $link]} {
                if {$changed || $before_changed} {
                    lappend connect [[lindex $ordered $position] findITerm SI] [[[lindex $ordered $link] findITerm QN] getNet]
                }
            } else {
                if {$changed} {
                    lappend connect [[lindex $ordered $position] findITerm SI] [lindex $ends $link]
                }
                if {$before_changed} {
                    lappend moves [lindex $starts $link] [[[lindex $ordered $link] findITerm QN] getNet]
                }
            }
        }
        if {[lindex $ordered end] ne [lindex $cells end]} {
            lappend moves $hop [[[lindex $ordered end] findITerm QN] getNet]
        }
        foreach {iterm net} $connect {
            $iterm disconnect
        }
        foreach {iterm net} $connect {
            $iterm connect $net
        }
        foreach {pin net} $moves {
            $pin disconnect
            $pin connect $net
        }
        incr ::scan_ends_pins [expr {([llength $connect] + [llength $moves]) / 2}]
        set check [scan_chain_cells $index]
        if {$check ne $ordered || [lindex [scan_out_hop $index] 0] ne [lindex $ordered end]} {
            error "USR scan ends: chain $index does not trace in its new order"
        }
    }
    puts "USR scan ends: $swapped chain ends moved, $::scan_ends_pins pins reconnected, $left left in place without a cell near the mean"
    return $swapped
}
