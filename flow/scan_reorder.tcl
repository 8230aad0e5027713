# Scan chain order by clock leaf

# Next scan cell on a chain
# Passes through buffers from the previous cell's output, and returns the cell whose scan input
# the walk reaches, or "" at the scan output port.
proc scan_next_cell {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return $inst
            }
            if {[regexp {^(BUF|HB)} $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

proc scan_chain_cells {index} {
    set block [ord::get_db_block]
    set cells {}
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    while {1} {
        set cell [scan_next_cell $net]
        if {$cell eq ""} break
        lappend cells $cell
        set net [[$cell findITerm QN] getNet]
    }
    return $cells
}

# Remove buffers that drive nothing
proc remove_idle_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                if {[llength [$output getBTerms]]} continue
                set loads 0
                foreach iterm [$output getITerms] {
                    if {[$iterm isInputSignal]} {
                        incr loads
                    }
                }
                if {$loads} continue
            }
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr removed
            set again 1
        }
    }
    return $removed
}

# Order each chain by clock leaf
# Cells that share the net on their clock pin are put next to each other, in the order in which
# the leaf first appears on the chain, so that most shift paths run between cells of one leaf and
# share their whole clock path. A synchronizer's second stage stays behind its first, and the first
# and last cell of each chain stay in place, since they set the scan port timing.
proc reorder_scan_chains {chains} {
    set moved 0
    set boundaries_before 0
    set boundaries_after 0
    for {set index 0} {$index < $chains} {incr index} {
        set cells [scan_chain_cells $index]
        set count [llength $cells]
        if {$count < 4} continue
        set units {}
        for {set position 1} {$position < $count - 1} {incr position} {
            set cell [lindex $cells $position]
            set name [$cell getName]
            if {[string match *stage2* $name] && $position > 1 && [string match *stage1* [[lindex $cells [expr {$position - 1}]] getName]]} {
                lset units end 1 [concat [lindex $units end 1] [list $cell]]
                continue
            }
            lappend units [list [[[$cell findITerm CLK] getNet] getName] [list $cell]]
        }
        set order [dict create]
        foreach unit $units {
            lassign $unit leaf members
            dict lappend order $leaf {*}$members
        }
        set ordered [list [lindex $cells 0]]
        dict for {leaf members} $order {
            lappend ordered {*}$members
        }
        lappend ordered [lindex $cells end]
        if {[llength $ordered] != $count} {
            error "USR scan order: chain $index has $count cells, reordered to [llength $ordered]"
        }

        # Count changes of leaf along the chain
        foreach list [list $cells $ordered] counter {boundaries_before boundaries_after} {
            set previous ""
            foreach cell $list {
                set leaf [[[$cell findITerm CLK] getNet] getName]
                if {$leaf ne $previous} {
                    incr $counter
                }
                set previous $leaf
            }
        }

        # Reconnect the scan inputs
        for {set position 1} {$position < $count} {incr position} {
            set cell [lindex $ordered $position]
            set source [[[lindex $ordered [expr {$position - 1}]] findITerm QN] getNet]
            set scan_in [$cell findITerm SI]
            if {[$scan_in getNet] ne $source} {
                $scan_in disconnect
                $scan_in connect $source
                incr moved
            }
        }
        for {set position 1} {$position < $count} {incr position} {
            set name [[lindex $ordered $position] getName]
            if {[string match *stage2* $name] && [string map {stage2 stage1} $name] ne [[lindex $ordered [expr {$position - 1}]] getName]
                && [[ord::get_db_block] findInst [string map {stage2 stage1} $name]] ne "NULL"} {
                error "USR scan order: $name no longer follows its first stage"
            }
        }
        set check [scan_chain_cells $index]
        if {[llength $check] != $count || [lindex $check end] ne [lindex $ordered end]} {
            error "USR scan order: chain $index does not trace after the reorder"
        }
    }
    set removed [remove_idle_buffers]
    puts "USR scan order: $moved scan inputs moved, leaf changes along the chains $boundaries_before before and $boundaries_after after, $removed idle buffers removed"
}
