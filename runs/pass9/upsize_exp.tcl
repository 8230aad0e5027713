# Run pass9: clock buffers with many loads upsized on the saved tree, judged by the hold misses left
# Environment as for the flow stages.
source $::env(USR_ROOT)/flow/setup.tcl
read_views
read_db $build/cts_setup.odb
set_parasitics_defaults
set block [ord::get_db_block]
set reports $build/reports
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $root/constraints/usr_func.sdc
estimate_parasitics -placement
source $root/flow/hold_classes.tcl
proc rep {label} {
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "EXP %-16s setup %.1f ps TNS %.1f ns hold %.1f ps" $label $wns [expr {$tns / 1000.0}] $hold]
}
rep start

# List clock buffers by load count
set heavy {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUFx*_ASAP7_75t_* $master]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    set loads 0
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > 12} {
        set pin [get_pins "[$inst getName]/Y"]
        lappend heavy [list $inst $loads [get_property $pin slew_max_rise]]
    }
}
puts "EXP [llength $heavy] clock buffers drive more than 12 loads"
foreach entry [lsort -integer -decreasing -index 1 $heavy] {
    lassign $entry inst loads slew
    puts [format "EXP   %-60s %-22s %3d loads, slew %.1f ps" [$inst getName] [[$inst getMaster] getName] $loads $slew]
}

# Upsize them
set bigger [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
foreach entry $heavy {
    [lindex $entry 0] swapMaster $bigger
}
estimate_parasitics -placement
rep upsized
foreach entry [lsort -integer -decreasing -index 1 $heavy] {
    lassign $entry inst loads slew
    set pin [get_pins "[$inst getName]/Y"]
    puts [format "EXP   %-60s %3d loads, slew %.1f ps" [$inst getName] $loads [get_property $pin slew_max_rise]]
}
report_hold_classes $reports/exp_upsize_hold_classes.rpt
