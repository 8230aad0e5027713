# Run pass8: a level of buffers under a clock gate's first buffer (tried, not in the flow)
# Sourced after flow/clock_split.tcl. Variant 2 of the run record: a first buffer with more than
# eight loads gets one buffer for each group of at most eight loads within 60 um. Variant 1 also
# took first buffers whose loads spanned more than 60 um and grouped within 30 um.
# Sink pins of a net with their centres
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [$iterm getBBox]
        lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    return $loads
}

# Cut a list of loads in halves across its longer side until each part spans at most the limit
# and holds at most the given number of loads
proc split_by_span_and_count {items limit count} {
    set parts {}
    foreach part [split_by_span $items $limit] {
        if {[llength $part] <= $count} {
            lappend parts $part
            continue
        }
        lassign [span_of $part] width height
        set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $part]
        set half [expr {[llength $sorted] / 2}]
        lappend parts {*}[split_by_span_and_count [lrange $sorted 0 [expr {$half - 1}]] $limit $count]
        lappend parts {*}[split_by_span_and_count [lrange $sorted $half end] $limit $count]
    }
    return $parts
}

# Give a gate's first buffer a level of buffers where the split loaded it
# The split drives each copy from the same input as the buffer it copies, so the copies of the
# buffers one level below a gate all hang on the gate's first buffer. In run pass7-base that buffer
# drove 18 copies over 231.6 um, with 264.5 ps of slew at their inputs, and clocked the staging
# area's defer flip-flops 118 ps late at the fast corner. Where the first buffer drives more than
# the given number of loads, or its loads span more than twice the limit, the loads are grouped by
# span and count and each group gets a buffer of the first buffer's size, driven by it. This delays
# that gate's flip-flops by one buffer.
proc level_gate_buffers {limit count} {
    set block [ord::get_db_block]
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        set input [[$driver findITerm A] getNet]
        if {$input eq "NULL"} continue
        set feeder [net_driver $input]
        if {$feeder eq "" || ![string match ICG* [[$feeder getMaster] getName]]} continue
        set loads [net_loads $net]
        if {[llength $loads] > $count} {
            lappend found [list $driver $net $loads]
        }
    }
    set added 0
    foreach entry $found {
        lassign $entry driver net loads
        set groups [split_by_span_and_count $loads [expr {2 * $limit}] $count]
        if {[llength $groups] < 2} continue
        set index 0
        foreach group $groups {
            set name "[$driver getName]_level_$index"
            while {[$block findInst $name] ne "NULL"} {
                append name _
            }
            set buffer [odb::dbInst_create $block [$driver getMaster] $name]
            set branch [odb::dbNet_create $block ${name}_net]
            $branch setSigType CLOCK
            set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            foreach item $group {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $branch
            incr added
            incr index
        }
    }
    return [list [llength $found] $added]
}

# Count the clock network's sink pins over a slew limit at the slow corner (ps)
# Register clock pins, clock gate inputs and the tree's own buffer inputs all count, since a slow
# edge at a buffer input delays every flip-flop behind it.
proc clock_sink_slews {limit} {
    set over_registers 0
    set over_tree 0
    set worst 0
    set worst_pin ""
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq ""} continue
            set slew 0
            foreach transition {rise fall} {
                set value [get_property $pin slew_max_$transition]
                if {$value ne "" && $value > $slew} {
                    set slew $value
                }
            }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
            if {$slew > $limit} {
                if {[regexp {^(BUF|ICG|INV|CKINV)} [[$inst getMaster] getName]]} {
                    incr over_tree
                } else {
                    incr over_registers
                }
            }
        }
    }
    return [list $over_registers $over_tree $worst $worst_pin]
}
