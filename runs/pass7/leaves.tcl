# Run pass7: split of long gated clock nets, as tried before and after it moved into flow/cts.tcl
# Without MODE it is variant H of the run record: gated nets only, never a net fed straight from
# a clock gate. MODE=leaf, deep, two and cap give variants E1, E2, E3 and E5. Variants L (leaf
# nets of flip-flops, gated or not), M (every clock net) and G (gated nets, gate-fed ones too)
# were earlier edits of this file, described in the run record.

proc span_of {items} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
                 [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
proc split_by_span {items limit} {
    lassign [span_of $items] width height
    if {[llength $items] <= 2 || $width + $height <= $limit} {
        return [list $items]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_span [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_by_span [lrange $sorted $half end] $limit]]
}
# A clock net is gated if, going up through buffers, an ICG drives it
proc gated_net {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return 1 }
        if {![string match BUF* $master]} { return 0 }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}
proc split_pass {limit} {
    set block [ord::get_db_block]
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            set box [$iterm getBBox]
            lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $loads] < 3} continue
        lassign [span_of $loads] width height
        set input [[$driver findITerm A] getNet]
        set feeder ""
        if {$input ne "NULL"} {
            foreach iterm [$input getITerms] {
                if {[$iterm isOutputSignal]} { set feeder [[$iterm getInst] getMaster] }
            }
        }
        if {$feeder eq "" || ![string match BUF* [$feeder getName]]} continue
        if {[info exists ::env(MODE)] && $::env(MODE) eq "deep"} {
            set finst ""
            foreach iterm [$input getITerms] { if {[$iterm isOutputSignal]} { set finst [$iterm getInst] } }
            set upper [[$finst findITerm A] getNet]
            set ufeed ""
            if {$upper ne "NULL"} { foreach iterm [$upper getITerms] { if {[$iterm isOutputSignal]} { set ufeed [[$iterm getInst] getMaster] } } }
            if {$ufeed eq "" || ![string match BUF* [$ufeed getName]]} continue
        }
        if {[info exists ::env(MODE)] && $::env(MODE) eq "leaf"} {
            set sinks 1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set m [[$iterm getInst] getMaster]
                if {[$m isBlock] || [string match BUF* [$m getName]] || [string match ICG* [$m getName]]} { set sinks 0 }
            }
            if {!$sinks} continue
        }
        set net_limit $limit
        if {[info exists ::env(MODE)] && $::env(MODE) eq "two"} {
            set sinks 1
            foreach item $loads {
                set m [[[lindex $item 2] getInst] getMaster]
                if {[string match BUF* [$m getName]]} { set sinks 0 }
            }
            if {!$sinks} {
                if {[llength $loads] < 4} continue
                set net_limit [expr {3 * $limit}]
            }
        }
        set cap 0
        if {[info exists ::env(MODE)] && $::env(MODE) eq "cap"} {
            set finst ""
            foreach iterm [$input getITerms] { if {[$iterm isOutputSignal]} { set finst [$iterm getInst] } }
            set upper [[$finst findITerm A] getNet]
            set ufeed ""
            if {$upper ne "NULL"} { foreach iterm [$upper getITerms] { if {[$iterm isOutputSignal]} { set ufeed [[$iterm getInst] getMaster] } } }
            if {$ufeed ne "" && [string match ICG* [$ufeed getName]]} { set cap 1 }
        }
        if {$width + $height > $net_limit && [gated_net $net]} {
            lappend found [list $driver $net $loads $net_limit $cap]
        }
    }
    set added 0
    foreach entry $found {
        lassign $entry inst net loads
        set input [[$inst findITerm A] getNet]
        set index 0
        set groups [split_by_span $loads [lindex $entry 3]]
        if {[lindex $entry 4]} {
            lassign [span_of $loads] w h
            set sorted [lsort -integer -index [expr {$w >= $h ? 0 : 1}] $loads]
            set half [expr {[llength $sorted] / 2}]
            set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
        }
        foreach group $groups {
            set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
            if {$index == 0} {
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
            } else {
                set name "[$inst getName]_split_$index"
                while {[$block findInst $name] ne "NULL"} { append name _ }
                set buffer [odb::dbInst_create $block [$inst getMaster] $name]
                set branch [odb::dbNet_create $block "${name}_net"]
                $branch setSigType CLOCK
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                foreach item $group {
                    set iterm [lindex $item 2]
                    $iterm disconnect
                    $iterm connect $branch
                }
                [$buffer findITerm A] connect $input
                [$buffer findITerm Y] connect $branch
                incr added
            }
            incr index
        }
    }
    return [list [llength $found] $added]
}
proc split_long_leaves {limit_um} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set limit [expr {round($limit_um * $dbu)}]
    for {set pass 1} {$pass <= 6} {incr pass} {
        lassign [split_pass $limit] nets added
        puts "USR cts: pass $pass split $nets clock nets longer than $limit_um um, $added buffers added"
        if {!$nets || ([info exists ::env(MODE)] && $::env(MODE) eq "leaf")} break
    }
}
