# USR read-back of the hand-off views

source [file dirname [info script]]/setup.tcl
set corner $::env(USR_VIEW_CORNER)
set side $::env(USR_READBACK_SIDE)
set views $build/views
set reports $build/reports
file mkdir $reports
set block_figures $reports/readback_block_$corner.txt
set model_figures $reports/readback_model_$corner.txt

proc fail {message} {
    puts "USR readback: FAIL, $message"
    exit 1
}

proc need_files {args} {
    foreach file $args {
        if {![file exists $file]} {
            fail "$file is missing"
        }
    }
}

# Rewrite the constraints with every external delay at zero
# Each port delay is set to 0 relative to the clock at its port, without the mean-arrival
# reference pin, so both sides time the port alone. Driving cells are left out as in the views.
# Derates are left out too, because write_timing_model sets them aside while it writes the model,
# and the top applies its own. The reset inputs' maximum delays lose -ignore_clock_latency, because
# the model's arcs count from the clock at the block's pin like every other arc, and the block's
# own bound is stricter by the insertion delay (see the integration notes).
proc write_zero_delay_sdc {file} {
    global root
    set source [open $root/constraints/usr_func.sdc]
    set copy [open $file w]
    foreach line [split [read $source] \n] {
        set command [lindex [split [string trim $line]] 0]
        if {$command in {set_driving_cell set_timing_derate}} {
            continue
        }
        regsub -all {\[at_mean_arrival (\S+)\]} $line {[list -clock \1]} line
        if {$command eq "set_max_delay"} {
            regsub -all { -ignore_clock_latency} $line {} line
        }
        if {$command in {set_input_delay set_output_delay}} {
            regsub -all {(^|\s)-?[0-9]+(\.[0-9]+)?(?=\s|$)} $line {\10} line
        }
        puts $copy $line
    }
    close $source
    close $copy
}

# Write the figures of every port
# An input gets its worst setup and hold slack, an output its latest and earliest arrival after
# the clock edge at the clock port. A clock port, a port held constant by case analysis or a tie
# cell, and one that reaches no pin get a word that says so instead, and a figure that the timer
# does not give is written as a dash.
proc write_port_figures {file} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    sta::find_requireds
    set block [ord::get_db_block]
    set out [open $file w]
    set count 0
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set pin [sta::get_port_pin $port]
        set direction [sta::pin_direction $pin]
        if {$direction ni {input output}} {
            continue
        }
        set net [[$block findBTerm $name] getNet]
        if {$name in $clock_ports} {
            puts $out "$name $direction clock"
        } elseif {$net eq "NULL" || ![llength [$net getITerms]]} {
            puts $out "$name $direction unconnected"
        } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
            puts $out "$name $direction constant"
        } else {
            set vertex [lindex [$pin vertices] 0]
            if {$direction eq "input"} {
                set figures [list setup [slack_figure $vertex max] hold [slack_figure $vertex min]]
            } else {
                set figures [list late [arrival_figure $vertex max] early [arrival_figure $vertex min]]
            }
            puts $out "$name $direction $figures"
        }
        incr count
    }
    close $out
    puts "USR readback: $count ports written to $file"
}

proc slack_figure {vertex min_max} {
    set path [sta::vertex_worst_slack_path $vertex $min_max]
    if {$path eq "NULL"} {
        return -
    }
    set slack [sta::time_sta_ui [$path slack]]
    if {abs($slack) > 1e6} {
        return -
    }
    return [format %.3f $slack]
}

proc arrival_figure {vertex min_max} {
    set path [sta::vertex_worst_arrival_path $vertex $min_max]
    if {$path eq "NULL"} {
        return -
    }
    return [format %.3f [sta::time_sta_ui [$path arrival]]]
}

if {$side eq "block"} {

    # Load the block at one corner
    need_files $build/final.odb $build/final_$corner.spef
    read_views $corner
    read_db $build/final.odb
    set_parasitics_defaults
    read_spef $build/final_$corner.spef
    write_zero_delay_sdc $reports/readback_${side}_$corner.sdc
    read_sdc $reports/readback_${side}_$corner.sdc
    set_propagated_clock [all_clocks]

    # Write the block's own figures
    write_port_figures $block_figures
    exit 0
}

proc read_figures {file} {
    set figures {}
    set source [open $file]
    foreach line [split [read $source] \n] {
        if {[llength $line] >= 2} {
            dict set figures [lindex $line 0] [lrange $line 1 end]
        }
    }
    close $source
    if {![dict size $figures]} {
        fail "no ports in $file"
    }
    return $figures
}

# Read the views of one corner
set lef $views/usr.lef
set liberty $views/usr_$corner.lib
need_files $lef $liberty $block_figures
set block [read_figures $block_figures]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(USR_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef
read_liberty $liberty
set master [[ord::get_db] findMaster usr]
if {$master eq "NULL"} {
    fail "$lef has no macro usr"
}

# Look for pins that the block does not have
# write_timing_model gives the supplies as plain inputs, so they are taken from the LEF.
set problems {}
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
    } elseif {![dict exists $block [$mterm getName]]} {
        lappend problems "LEF pin [$mterm getName] is no port of the block"
    }
}
foreach lib_pin [get_lib_pins */usr/*] {
    set name [get_name $lib_pin]
    if {![$lib_pin is_bus] && $name ni $supplies && ![dict exists $block $name]} {
        lappend problems "Liberty pin $name is no port of the block"
    }
}

# Write a top that wires every port of the block to a top port of its name
set buses {}
set bus_direction {}
dict for {name figures} $block {
    set direction [lindex $figures 0]
    if {[regexp {^(\w+)\[([0-9]+)\]$} $name -> base index]} {
        dict lappend buses $base $index
        dict set bus_direction $base $direction
    } else {
        dict set buses $name {}
        dict set bus_direction $name $direction
    }
}
set top [open $reports/readback_top_$corner.v w]
puts $top "module usr_readback ([join [dict keys $buses] {, }]);"
dict for {base indices} $buses {
    set range ""
    if {[llength $indices]} {
        set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    puts $top "    [dict get $bus_direction $base] $range$base;"
}
set connections {}
foreach base [dict keys $buses] {
    lappend connections ".$base\($base\)"
}
puts $top "    usr u_usr ([join $connections {, }]);"
puts $top "endmodule"
close $top
read_verilog $reports/readback_top_$corner.v
link_design usr_readback

# Place the block in a die with a 20 um margin
set width [expr {[$master getWidth] / 1000.0}]
set height [expr {[$master getHeight] / 1000.0}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 [expr {$width + 40}] [expr {$height + 40}]] \
    -core_area [list 10 10 [expr {$width + 30}] [expr {$height + 30}]]
source $platform/openRoad/make_tracks.tcl
place_macro -macro_name u_usr -location {20 20} -orientation R0

# Time the model under the same clocks
write_zero_delay_sdc $reports/readback_${side}_$corner.sdc
read_sdc $reports/readback_${side}_$corner.sdc
set_propagated_clock [all_clocks]
write_port_figures $model_figures

set model [read_figures $model_figures]

# Compare the ports
# The model holds one clock-to-output table, taken from the latest arrival, so its earliest
# arrival is the block's latest one less the rise and fall spread. Early arrivals are listed but
# not held to the threshold, and the hold margin at the top must allow for them.
set threshold 5.0
set compared 0
set over {}
set early_over {}
set worst 0.0
set worst_early 0.0
set lines {}
foreach name [lsort -dictionary [dict keys [dict merge $block $model]]] {
    if {![dict exists $model $name]} {
        lappend problems "port $name is missing in the model"
        continue
    }
    if {![dict exists $block $name]} {
        lappend problems "port $name is missing in the block"
        continue
    }
    set block_port [dict get $block $name]
    set model_port [dict get $model $name]
    set direction [lindex $block_port 0]
    set state [lindex $block_port 1]
    if {$state eq "clock"} {
        if {[lindex $model_port 1] ne "clock"} {
            lappend problems "port $name is a clock in the block but not in the model"
        }
        lappend lines [format "%-20s %-6s %s" $name $direction $state]
        continue
    }
    if {$state in {constant unconnected}} {
        if {[lsearch -regexp [lrange $model_port 1 end] {^-?[0-9]}] >= 0} {
            lappend problems "port $name is $state in the block but timed in the model"
        }
        lappend lines [format "%-20s %-6s %s" $name $direction $state]
        continue
    }
    set model_values [lrange $model_port 1 end]
    if {$model_values in {clock constant unconnected}} {
        set model_values {}
    }
    set timed 0
    set line [format "%-20s %-6s" $name $direction]
    set port_difference 0.0
    foreach {quantity block_value} [lrange $block_port 1 end] {
        set model_value -
        if {[dict exists $model_values $quantity]} {
            set model_value [dict get $model_values $quantity]
        }
        if {$block_value eq "-" && $model_value eq "-"} {
            append line [format " %5s %10s %10s %8s" $quantity - - -]
            continue
        }
        if {$block_value ne "-"} {
            incr timed
        }
        if {$block_value eq "-" || $model_value eq "-"} {
            set missing [expr {$block_value eq "-" ? "block" : "model"}]
            lappend problems "port $name has no $quantity figure in the $missing"
            append line [format " %5s %10s %10s %8s" $quantity $block_value $model_value -]
            continue
        }
        set difference [expr {$model_value - $block_value}]
        append line [format " %5s %10.2f %10.2f %8.2f" $quantity $block_value $model_value $difference]
        if {$quantity eq "early"} {
            if {abs($difference) > abs($worst_early)} {
                set worst_early $difference
            }
            if {abs($difference) > $threshold} {
                lappend early_over [format "%s early %.2f ps" $name $difference]
            }
            continue
        }
        if {abs($difference) > abs($port_difference)} {
            set port_difference $difference
            set port_quantity $quantity
        }
    }
    if {!$timed} {
        lappend problems "port $name has no figure in the block"
    }
    incr compared
    if {abs($port_difference) > abs($worst)} {
        set worst $port_difference
        set worst_port "$name $port_quantity"
    }
    if {abs($port_difference) > $threshold} {
        lappend over [format "%s %s %.2f ps" $name $port_quantity $port_difference]
    }
    lappend lines $line
}

# Write the report
set report $reports/views_readback_$corner.rpt
set out [open $report w]
puts $out "Read-back of the $corner views: model minus block, ps, threshold $threshold ps"
puts $out "LEF $lef"
puts $out "Liberty $liberty"
puts $out ""
foreach line $lines {
    puts $out $line
}
puts $out ""
foreach problem $problems {
    puts $out "FAIL $problem"
}
foreach port $over {
    puts $out "OVER $port"
}
foreach port $early_over {
    puts $out "EARLY $port"
}
close $out

# Print the outcome
puts "USR readback: $compared ports compared at the $corner corner, report in $report"
if {$compared} {
    puts [format "USR readback: worst difference %.2f ps (%s)" $worst [expr {[info exists worst_port] ? $worst_port : "none"}]]
}
puts [format "USR readback: %d ports over %.0f ps in setup, hold or latest arrival" [llength $over] $threshold]
foreach port $over {
    puts "USR readback: OVER $port"
}
puts [format "USR readback: %d early arrivals over %.0f ps, worst %.2f ps, not held to the threshold" \
    [llength $early_over] $threshold $worst_early]
foreach port $early_over {
    puts "USR readback: EARLY $port"
}
foreach problem $problems {
    puts "USR readback: FAIL, $problem"
}
if {!$compared || [llength $problems] || [llength $over]} {
    exit 1
}
puts "USR readback: PASS, the $corner views match the block within $threshold ps"
