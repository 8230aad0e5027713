# USR useful skew on the global routes

source [file dirname [info script]]/setup.tcl
read_built_stage global_routed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4_ASAP7*}]

proc report_slack {label} {
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "USR skew: %-16s setup WNS %.1f ps, TNS %.1f ns, hold WNS %.1f ps" $label $wns [expr {$tns / 1000.0}] $hold]
}

# Route again to restore the router's state
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 30
estimate_parasitics -global_routing
report_slack "global route"

# Find the port registers
# Their clocks stay on the tree, because the port budgets count from the mean arrival there.
set port_registers [dict create]
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_registers [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]] 1
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_registers [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]] 1
}
puts "USR skew: [dict size $port_registers] port registers left on the tree"

# Find the room on the paths launched below a clock gate
# A clock gate whose enable fails is delayed as a whole, so every flip-flop below it must have
# room. A port register or any other sink below it leaves no room.
proc gated_room {gated_clock} {
    set room 1e9
    set nets [list [$gated_clock getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [get_pins -quiet "[$inst getName]/QN"]
                if {$output eq "" || [dict exists $::port_registers [string map {\\ {}} [$inst getName]]]} {
                    return -1
                }
                set room [expr {min($room, [get_property $output slack_max])}]
            } else {
                return -1
            }
        }
    }
    return $room
}

# Delay the clock of failing capture registers
# A failing flip-flop whose own launched paths have room gets a buffer between its leaf and its
# clock pin. Each round gives every such flip-flop on one leaf net a common BUFx2, then times
# the design again, so a flip-flop that needs more takes a second buffer in the next round. A
# flip-flop keeps 10 ps of setup slack on the paths it launches. A clock gate whose enable fails
# is treated the same way, through the flip-flops below it. Port registers and macros are left
# alone.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set launch_reserve 10.0
set buffer_step 20.0
set buffer_count 0
set delayed [dict create]
set no_room [dict create]
for {set round 1} {$round <= 4} {incr round} {
    set failing {}
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        lappend failing [get_property $path_end endpoint]
    }
    set groups [dict create]
    set skipped 0
    foreach pin $failing {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set pin_name [get_property $pin lib_pin_name]
        foreach cell_pin [get_pins -of_objects $cell] {
            set cell_pins([get_property $cell_pin lib_pin_name]) $cell_pin
        }
        if {$pin_name eq "D" && [string match SDFH* $master] && ![dict exists $port_registers [get_full_name $cell]]} {
            set room [get_property $cell_pins(QN) slack_max]
        } elseif {$pin_name eq "ENA" && [string match ICG* $master]} {
            set room [gated_room [sta::sta_to_db_pin $cell_pins(GCLK)]]
        } else {
            continue
        }
        if {$room - $buffer_step < $launch_reserve} {
            incr skipped
            dict set no_room [get_full_name $pin] [format %.1f $room]
            continue
        }
        set iterm [sta::sta_to_db_pin $cell_pins(CLK)]
        dict lappend groups [[$iterm getNet] getName] $iterm
    }
    if {![dict size $groups]} {
        puts "USR skew: round $round finds no flip-flop to delay ($skipped without room)"
        break
    }
    global_route -start_incremental
    dict for {net_name iterms} $groups {
        set leaf [[lindex $iterms 0] getNet]
        set x 0
        set y 0
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] found pin_x pin_y
            incr x $pin_x
            incr y $pin_y
        }
        set name usr_skew_$buffer_count
        incr buffer_count
        set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
        set branch [odb::dbNet_create $block $name]
        $branch setSigType CLOCK
        $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $leaf
        [$buffer findITerm Y] connect $branch
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $branch
            dict incr delayed [[$iterm getInst] getName]
        }
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/skew_congestion_$round.rpt
    estimate_parasitics -global_routing
    report_slack "round $round"
    puts "USR skew: round $round buffered [dict size $groups] leaf groups, $skipped flip-flops without room"
}
puts "USR skew: $buffer_count buffers delay [dict size $delayed] flip-flops"
report_checks -corner slow -path_delay max -group_path_count 3 > $reports/skew_setup_slow.rpt
set out [open $reports/skew_no_room.rpt w]
dict for {endpoint room} $no_room {
    puts $out "$endpoint $room"
}
close $out

stage_done skew_buffered
