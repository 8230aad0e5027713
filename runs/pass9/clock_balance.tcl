# Run pass9: clock gate and macro clock pin balance (left out of the flow)

# Clock gate or port above a clock pin
# Walks up through buffers and returns the first clock gate instance, port:NAME, or "".
proc clock_source_of {iterm} {
    global clock_source_cache
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set key [$net getName]
    if {[info exists clock_source_cache($key)]} {
        return $clock_source_cache($key)
    }
    set source ""
    set current $net
    for {set depth 0} {$depth < 40} {incr depth} {
        set bterms [$current getBTerms]
        if {[llength $bterms]} {
            set source "port:[[lindex $bterms 0] getName]"
            break
        }
        set driver [clock_net_driver $current]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set source $inst
            break
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        set current [$input getNet]
    }
    set clock_source_cache($key) $source
    return $source
}

proc clock_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
        return ""
    }
    return $arrival
}

# Sinks of one clock, grouped by clock gate
# Returns the mean arrival at the ungated registers, a dict from each clock gate to the mean
# arrival at its registers, and the list of macro clock pins with their arrivals.
proc clock_sink_groups {port} {
    global clock_source_cache
    array unset clock_source_cache
    set block [ord::get_db_block]
    set ungated_sum 0.0
    set ungated_count 0
    set gate_sum [dict create]
    set gate_count [dict create]
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set clock [$inst findITerm clk]
            if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
            if {[clock_source_of $clock] ne "port:$port"} continue
            lappend macros [list $clock [clock_arrival $clock]]
            continue
        }
        if {![string match SDF* [$master getName]] && ![string match DFF* [$master getName]]} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL"} continue
        set source [clock_source_of $clock]
        if {$source eq ""} continue
        set arrival [clock_arrival $clock]
        if {$arrival eq ""} continue
        if {$source eq "port:$port"} {
            set ungated_sum [expr {$ungated_sum + $arrival}]
            incr ungated_count
        } elseif {![string match port:* $source]} {
            set gate_clock [$source findITerm CLK]
            if {[clock_source_of $gate_clock] ne "port:$port"} continue
            dict incr gate_count $source
            if {![dict exists $gate_sum $source]} {
                dict set gate_sum $source 0.0
            }
            dict set gate_sum $source [expr {[dict get $gate_sum $source] + $arrival}]
        }
    }
    if {!$ungated_count} {
        error "USR clock balance: no ungated register on $port"
    }
    set gates [dict create]
    dict for {gate count} $gate_count {
        dict set gates $gate [expr {[dict get $gate_sum $gate] / $count}]
    }
    return [list [expr {$ungated_sum / $ungated_count}] $gates $macros]
}

# Move one clock pin to an earlier tap
# A pin that is the only load of its buffer takes the buffer's input net, and the buffer is
# removed, so that no other sink changes. A macro clock pin may also move one level up onto a
# shared net, since the 18 macro pins add little load there.
proc clock_move_up {iterm offset shared} {
    set net [$iterm getNet]
    set driver [clock_net_driver $net]
    if {$driver eq ""} {
        return 0
    }
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        return 0
    }
    set loads 0
    foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
            incr loads
        }
    }
    if {$loads > 1 && !$shared} {
        return 0
    }
    set upstream [[$buffer findITerm A] getNet]
    if {$upstream eq "NULL" || [llength [$upstream getBTerms]]} {
        return 0
    }

    # Skip a move that would overshoot
    set step [expr {[clock_arrival $driver] - [clock_arrival [$buffer findITerm A]]}]
    if {abs($offset - $step) >= abs($offset)} {
        return 0
    }
    $iterm disconnect
    $iterm connect $upstream
    if {$loads == 1} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
    return 1
}

# Delay one clock pin by a buffer in front of it
proc clock_delay {iterm master_name} {
    global clock_delay_index
    if {![info exists clock_delay_index]} {
        set clock_delay_index 0
    }
    set block [ord::get_db_block]
    set inst [$iterm getInst]
    set name "clock_delay_$clock_delay_index"
    incr clock_delay_index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set upstream [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
}

# Nets that feed only ungated registers
# Marks every tree net above an ungated register and above a clock gate, and returns the highest
# nets with registers but no clock gate below them.
proc register_tree_roots {port} {
    set block [ord::get_db_block]
    array set below {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match ICG* $name]} {
            set kind gate
        } elseif {[string match SDF* $name] || [string match DFF* $name]} {
            set kind register
        } else {
            continue
        }
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [clock_source_of $clock] ne "port:$port"} continue
        set net [$clock getNet]
        while {1} {
            set key [$net getName]
            if {[info exists below($key,$kind)]} break
            set below($key,$kind) $net
            if {[llength [$net getBTerms]]} break
            set buffer [[clock_net_driver $net] getInst]
            set net [[$buffer findITerm A] getNet]
        }
    }
    set roots {}
    foreach entry [array names below *,register] {
        set net $below($entry)
        set key [$net getName]
        if {[info exists below($key,gate)] || [llength [$net getBTerms]]} continue
        set buffer [[clock_net_driver $net] getInst]
        set parent [[$buffer findITerm A] getNet]
        if {[info exists below([$parent getName],gate)] || [llength [$parent getBTerms]]} {
            lappend roots $net
        }
    }
    return $roots
}

# Delay the ungated register tree
# A copy of the root's driver is put after it, taking all of its loads.
proc delay_register_tree {port} {
    set block [ord::get_db_block]
    set roots [register_tree_roots $port]
    foreach net $roots {
        set driver [clock_net_driver $net]
        set inst [$driver getInst]
        set name "[$net getName]_later"
        set buffer [odb::dbInst_create $block [$inst getMaster] ${name}_buffer]
        set branch [odb::dbNet_create $block $name]
        $branch setSigType CLOCK
        lassign [$inst getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $branch
            }
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
    }
    return [llength $roots]
}

# Balance the clock gates and macro clock pins of one clock
# The ungated register tree is first delayed, one buffer at a time, toward the mean arrival at the
# gated registers, since most clock gate branches arrive later than the ungated registers and a
# gated branch can only be made earlier by removing a buffer that serves it alone. Each round
# then times the tree, compares every clock gate's registers and every macro clock pin with the
# mean arrival at the ungated registers, moves late ones to an earlier tap and puts a buffer in
# front of early ones.
proc balance_clock_sinks {port tolerance rounds delay_master} {
    for {set stage 1} {$stage <= 4} {incr stage} {
        estimate_parasitics -placement
        lassign [clock_sink_groups $port] reference gates macros
        set gated 0.0
        dict for {gate arrival} $gates {
            set gated [expr {$gated + $arrival}]
        }
        set gap [expr {$gated / [dict size $gates] - $reference}]
        puts [format "USR clock balance: ungated register mean %.1f ps, clock gate branch mean %+.1f ps" $reference $gap]
        if {$gap < $tolerance} break
        set roots [delay_register_tree $port]
        puts "USR clock balance: $roots register tree roots delayed by one buffer"
    }
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        lassign [clock_sink_groups $port] reference gates macros
        set moved 0
        set delayed 0
        set worst 0.0
        set sinks {}
        dict for {gate arrival} $gates {
            lappend sinks [list [$gate findITerm CLK] [expr {$arrival - $reference}] 0]
        }
        foreach macro $macros {
            lassign $macro iterm arrival
            if {$arrival eq ""} continue
            lappend sinks [list $iterm [expr {$arrival - $reference}] 1]
        }
        foreach sink $sinks {
            lassign $sink iterm offset shared
            if {abs($offset) > abs($worst)} {
                set worst $offset
            }
            if {$offset > $tolerance} {
                incr moved [clock_move_up $iterm $offset $shared]
            } elseif {$offset < -$tolerance} {
                clock_delay $iterm $delay_master
                incr delayed
            }
        }
        puts [format "USR clock balance: round %d, ungated mean %.1f ps, %d gates and %d macro pins, worst offset %+.1f ps, %d moved up, %d delayed" \
            $round $reference [dict size $gates] [llength $macros] $worst $moved $delayed]
        if {!$moved && !$delayed} {
            break
        }
    }
}

# Offsets after balance
proc report_clock_balance {port file} {
    estimate_parasitics -placement
    lassign [clock_sink_groups $port] reference gates macros
    set out [open $file w]
    puts $out [format "USR clock balance: %s, ungated register mean %.1f ps at the slow corner" $port $reference]
    puts $out [format "%-64s %10s" sink "offset ps"]
    dict for {gate arrival} $gates {
        puts $out [format "%-64s %10.1f" "[$gate getName] registers" [expr {$arrival - $reference}]]
    }
    foreach macro $macros {
        lassign $macro iterm arrival
        puts $out [format "%-64s %10.1f" "[[$iterm getInst] getName]/clk" [expr {$arrival - $reference}]]
    }
    close $out
}
