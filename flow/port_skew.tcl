# USR clock arrival at the port registers

# Load a stage when run on its own
# Run on its own, the script is a check and exits with 1 on a miss or when it cannot measure.
# Sourced at the end of a stage, it only writes the report.
set skew_check [expr {[[ord::get_db] getChip] eq "NULL"}]
if {$skew_check} {
    source [file dirname [info script]]/setup.tcl
    set stage [expr {[info exists ::env(USR_SKEW_STAGE)] ? $::env(USR_SKEW_STAGE) : "cts"}]
    if {![file exists $build/$stage.odb]} {
        puts "USR skew: no database at $build/$stage.odb"
        exit 1
    }
    read_views
    read_db $build/$stage.odb
    set_parasitics_defaults
    if {[file exists $build/${stage}_slow.spef]} {
        foreach corner {slow fast} {
            read_spef -corner $corner $build/${stage}_$corner.spef
        }
    } elseif {$stage eq "final"} {
        puts "USR skew: no extracted parasitics at $build/${stage}_slow.spef"
        exit 1
    } else {
        estimate_parasitics -placement
    }
    set ::clock_tree_built 1
    read_sdc $root/constraints/usr_func.sdc
}
set reports $build/reports
file mkdir $reports

# Find the registers behind each interface
# Inputs are registered at the pins and outputs come straight from registers, so the first
# register on each side of a port is its port register.
proc clock_pins_of {pins} {
    set found {}
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        if {$cell eq "" || [string match fake* [get_property $cell ref_name]]} continue
        foreach candidate [get_pins -of_objects $cell] {
            if {[get_property $candidate lib_pin_name] eq "CLK"} {
                dict set found [get_full_name $candidate] $candidate
            }
        }
    }
    return $found
}

set interfaces {
    link   core_clk {dl_vld dl_data[*] dl_sog dl_eocw dl_eog dl_bytes[*] dl_pass dl_chan[*] dl_sid[*] dl_flow[*]} {dl_credit dl_ready}
    stream core_clk {pb_tready} {pb_tvalid pb_tdata[*] pb_tkeep[*] pb_tlast pb_tuser[*]}
    ring   rng_clk  {rng_in_vld rng_in_flit[*]} {rng_out_vld rng_out_flit[*]}
    scan   core_clk {} {}
}

# Scan chain ends
# In mission mode the sign-off takes scan_in and scan_out as ports as well, so the first and last
# cell of each chain are port registers. Case analysis turns their scan paths off, so they are
# found by tracing the chains.
source [file dirname [info script]]/scan_reorder.tcl
proc scan_end_pins {} {
    set ends {}
    for {set index 0} {$index < 16} {incr index} {
        set cells [scan_chain_cells $index]
        if {![llength $cells]} {
            error "USR skew: scan chain $index has no cells"
        }
        foreach cell [list [lindex $cells 0] [lindex $cells end]] {
            lappend ends [get_pins "[$cell getName]/CLK"]
        }
    }
    return [clock_pins_of $ends]
}

# Compare each register with the mean
# The limit is the larger of 5% of the period and 30 ps, at every corner.
set report [open $reports/port_skew.rpt w]
puts $report [format "%-7s %-9s %-6s %9s %9s %9s %9s %9s %9s  %s" interface clock corner registers mean_ps min_ps max_ps worst_ps limit_ps verdict]
set failures 0
foreach {interface clock inputs outputs} $interfaces {
    if {$interface eq "scan"} {
        set pins [scan_end_pins]
    } else {
        set ends {}
        foreach path_end [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
            lappend ends [get_property $path_end endpoint]
        }
        foreach path_end [find_timing_paths -to [get_ports $outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
            lappend ends [get_property $path_end startpoint]
        }
        set pins [clock_pins_of $ends]
    }
    set period [get_property [get_clocks $clock] period]
    set limit [expr {max(0.05 * $period, 30.0)}]
    foreach corner {slow fast} {
        set mean [mean_clock_arrival $clock $corner]
        set offsets {}
        set worst_pin ""
        set worst 0.0
        dict for {name pin} $pins {
            set vertex [lindex [$pin vertices] 0]
            set arrivals [::clock_arrival::at_vertex $vertex rise 1]
            if {![dict exists $arrivals $clock $corner]} continue
            set offset [expr {[sta::time_sta_ui [dict get $arrivals $clock $corner]] - $mean}]
            lappend offsets $offset
            if {abs($offset) >= abs($worst)} {
                set worst $offset
                set worst_pin $name
            }
        }
        if {![llength $offsets]} {
            puts $report [format "%-7s %-9s %-6s %9d %9.1f %9s %9s %9s %9.1f  %s" $interface $clock $corner 0 $mean - - - $limit "no registers"]
            incr failures
            continue
        }
        set verdict [expr {abs($worst) <= $limit ? "within" : "over"}]
        if {$verdict eq "over"} {
            incr failures
        }
        puts $report [format "%-7s %-9s %-6s %9d %9.1f %9.1f %9.1f %9.1f %9.1f  %s (%s)" $interface $clock $corner \
            [llength $offsets] $mean [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $worst $limit $verdict $worst_pin]
    }
}
close $report
puts [exec cat $reports/port_skew.rpt]
puts "USR skew: $failures interface corners over the limit or without registers"
if {$skew_check && $failures} {
    exit 1
}
