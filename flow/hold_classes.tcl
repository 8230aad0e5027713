# Hold misses by endpoint class and by clock skew
# Counts the endpoints that miss hold at the fast corner in the mode that is loaded, by the class
# of the endpoint and of the startpoint, and by the capture clock's arrival less the launch
# clock's. Written to find where hold repair spends its delay cells before it runs.

# Clock net classes
# A register's clock is gated when a clock gate lies between it and the clock port; buffers and
# inverters are passed through.
proc hold_class_clock {iterm} {
    global hold_class_nets
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return none
    }
    set name [$net getName]
    if {[info exists hold_class_nets($name)]} {
        return $hold_class_nets($name)
    }
    set class ungated
    set current $net
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$current getBTerms]]} {
            break
        }
        set driver ""
        foreach candidate [$current getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            set class none
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set class gated
            break
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set class none
            break
        }
        set current [$input getNet]
        if {$current eq "NULL"} {
            set class none
            break
        }
    }
    set hold_class_nets($name) $class
    return $class
}

# Class of a pin at either end of a path
proc hold_class_pin {pin role} {
    if {[get_property $pin is_port]} {
        return port
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        error "USR hold classes: no instance pin [get_full_name $pin]"
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return macro
    }
    if {[string match ICG* [$master getName]]} {
        return clock_gate
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
        return other
    }
    set kind [hold_class_clock $clock]
    if {$role eq "end"} {
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name eq "SI"} {
            return "${kind}_scan_in"
        }
    }
    return "${kind}_register"
}

proc report_hold_classes {file {limit 0}} {
    global hold_class_nets
    array unset hold_class_nets
    set path_ends [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $limit]
    if {![llength $path_ends]} {
        set out [open $file w]
        puts $out "USR hold classes: no endpoint misses hold at the fast corner"
        close $out
        puts "USR hold classes: no endpoint misses hold at the fast corner"
        return
    }
    set bins {-100 -50 -25 0 25 50 100 150 200 300}
    foreach pe $path_ends {
        set slack [get_property $pe slack]
        set points [get_property $pe points]
        set start_pin [get_property [lindex $points 0] pin]
        set start [hold_class_pin $start_pin start]
        set end [hold_class_pin [get_property $pe endpoint] end]
        # The path end's clock skew is the launch clock's arrival less the capture clock's, in
        # seconds. It is binned for register, clock gate and macro startpoints only, since an
        # input port's launch is its budget, not a clock arrival.
        if {[string match *_register $start] || $start eq "macro" || $start eq "clock_gate"} {
            set skew [expr {-1e12 * [$pe clk_skew]}]
        } else {
            set skew ""
        }
        set key "$end <- $start"
        if {![info exists count($key)]} {
            set count($key) 0
            set debt($key) 0.0
            set worst($key) 0.0
            set skew_sum($key) 0.0
            set skew_count($key) 0
        }
        incr count($key)
        set debt($key) [expr {$debt($key) - $slack}]
        if {$slack < $worst($key)} {
            set worst($key) $slack
        }
        if {$skew ne ""} {
            set skew_sum($key) [expr {$skew_sum($key) + $skew}]
            incr skew_count($key)
            set bin ">=[lindex $bins end]"
            set lower "<[lindex $bins 0]"
            foreach edge $bins {
                if {$skew < $edge} {
                    set bin $lower
                    break
                }
                set lower ">=$edge"
            }
            if {![info exists skews($bin)]} {
                set skews($bin) 0
            }
            incr skews($bin)
        }
    }
    set out [open $file w]
    puts $out [format "USR hold classes: %d endpoints under %.1f ps at the fast corner" [llength $path_ends] $limit]
    puts $out [format "%-44s %8s %10s %12s %10s" "endpoint <- startpoint" endpoints "worst ps" "sum ns" "skew ps"]
    foreach key [lsort -command {apply {{a b} {upvar 1 count count; expr {$count($b) - $count($a)}}}} [array names count]] {
        if {$skew_count($key)} {
            set mean [format %.1f [expr {$skew_sum($key) / $skew_count($key)}]]
        } else {
            set mean -
        }
        puts $out [format "%-44s %8d %10.1f %12.2f %10s" $key $count($key) $worst($key) [expr {$debt($key) / 1000.0}] $mean]
    }
    puts $out "skew ps: mean capture clock arrival less launch clock arrival"
    puts $out ""
    puts $out "Capture clock arrival less launch clock arrival (ps), register and macro startpoints"
    foreach bin [concat [list "<[lindex $bins 0]"] [lmap edge $bins {format ">=%s" $edge}]] {
        if {[info exists skews($bin)]} {
            puts $out [format "  %-8s %8d" $bin $skews($bin)]
        }
    }
    close $out
    puts [exec cat $file]
}
