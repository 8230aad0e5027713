# USR threshold voltage swap

# Worst setup slack at a cell's outputs, in ps, or "" for a cell without a timed output
proc cell_setup_slack {inst} {
    set worst ""
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getIoType] ne "OUTPUT" || [$mterm getSigType] ne "SIGNAL"} continue
        set pin [get_pins -quiet "[$inst getName]/[$mterm getName]"]
        if {$pin eq ""} continue
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF" || $slack > 1e6} continue
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Move the cells whose outputs have less setup slack than the limit (ps) to SLVT, worst first,
# until SLVT holds the given share of the standard cells. Synthesis maps with LVT and RVT only, and
# design repair keeps SLVT out, so SLVT goes only where the timer finds a failing path. Clock tree cells, clock gates and delay
# cells keep their threshold voltage. Returns the number of cells swapped.
proc swap_to_slvt {slack_limit share} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set cells 0
    set slvt 0
    set candidates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL $name]} {
            incr slvt
            continue
        }
        if {[regexp {^(ICG|HB)} $name]} continue
        set clock_cell 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set clock_cell 1
            }
        }
        if {$clock_cell} continue
        if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base]} continue
        set twin [$db findMaster ${base}_ASAP7_75t_SL]
        if {$twin eq "NULL"} continue
        set slack [cell_setup_slack $inst]
        if {$slack eq "" || $slack >= $slack_limit} continue
        lappend candidates [list $slack $inst $twin]
    }
    set room [expr {int(floor($share * $cells)) - $slvt}]
    set swapped 0
    foreach candidate [lsort -real -index 0 $candidates] {
        if {$swapped >= $room} break
        lassign $candidate slack inst twin
        $inst swapMaster $twin
        incr swapped
    }

    # Estimate the wires again
    # A master swapped in the database leaves the estimate stale, and repair then stops with
    # EST-0104 (inconsistent parasitics state).
    estimate_parasitics -placement
    puts [format "USR vt: %d of %d cells had setup slack under %.0f ps; %d moved to SLVT, now %.1f%% of %d cells" \
        [llength $candidates] $cells $slack_limit $swapped [expr {100.0 * ($slvt + $swapped) / $cells}] $cells]
    return $swapped
}
