# USR gated clock net split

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

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# A clock net is gated if a clock gate drives it through buffers alone
proc gated_net {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        if {![string match BUF* $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

proc split_gated_pass {limit} {
    set block [ord::get_db_block]
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        set input [[$driver findITerm A] getNet]
        if {$input eq "NULL"} continue
        set feeder [net_driver $input]
        if {$feeder eq "" || ![string match BUF* [[$feeder getMaster] getName]]} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set box [$iterm getBBox]
            lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
        }
        if {[llength $loads] < 3} continue
        lassign [span_of $loads] width height
        if {$width + $height > $limit && [gated_net $net]} {
            lappend found [list $driver $net $input $loads]
        }
    }
    set added 0
    foreach entry $found {
        lassign $entry inst net input loads
        set index 0
        foreach group [split_by_span $loads $limit] {
            set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
            if {$index == 0} {
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
            } else {
                set name "[$inst getName]_split_$index"
                while {[$block findInst $name] ne "NULL"} {
                    append name _
                }
                set buffer [odb::dbInst_create $block [$inst getMaster] $name]
                set branch [odb::dbNet_create $block ${name}_net]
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

# Split every long gated clock net
proc split_gated_clock_nets {limit_um} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set limit [expr {$limit_um * $dbu}]
    for {set pass 1} {$pass <= 8} {incr pass} {
        lassign [split_gated_pass $limit] split_nets split_buffers
        puts "USR cts: pass $pass split $split_nets gated clock nets longer than $limit_um um, $split_buffers buffers added"
        if {!$split_nets} break
    }
    if {$split_nets} {
        error "USR cts: gated clock nets still longer than $limit_um um after 8 passes"
    }
}
