# USR final database and parasitics

source [file dirname [info script]]/setup.tcl
read_views
read_db $build/$::env(USR_FINAL_INPUT).odb
set_parasitics_defaults
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Rename nets that share an instance's name
# A Verilog reader refuses a wire and a cell of one name. The scan enable tree of the clock tree
# stage once named each buffer and its output net alike.
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "USR final: $renamed nets renamed apart from instances"

# Rename nets that carry a port's name but not its pin
# Scan stitching moves each scan_out pin off its tied-low net, which keeps the port's name, and
# the netlist then shows two drivers on the port.
set renamed 0
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        $net rename "[$net getName]_unused"
        incr renamed
    }
}
puts "USR final: $renamed nets renamed apart from ports"

# Write the database, DEF and netlist
# Fill and tap cells carry no logic and stay out of the netlist.
global_connect
write_db $build/final.odb
write_def $build/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build/final.v
puts "USR final: wrote final.odb, final.def and final.v in $build"

# Extract the wires
# The kit has one set of extraction rules, so both corners get the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
    write_spef $build/final_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $build/final_$corner.spef
}
puts "USR final: wrote final_slow.spef and final_fast.spef"

# Time the routed design
# The constraints are read after the parasitics, so the mean clock arrival is the extracted one.
set ::clock_tree_built 1
read_sdc $root/constraints/usr_func.sdc
write_sdc $build/final.sdc
proc worst_slack_at {corner delay} {
    set worst ""
    foreach path_end [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
foreach corner {slow fast} {
    puts [format "USR final: %s corner setup WNS %.1f ps, hold WNS %.1f ps" $corner [worst_slack_at $corner max] [worst_slack_at $corner min]]
}
puts [format "USR final: setup TNS %.1f ns" [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd max]] / 1000.0}]]
report_checks -corner slow -path_delay max -group_path_count 3 -format full_clock_expanded > $reports/final_setup_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 3 -format full_clock_expanded > $reports/final_hold_fast.rpt
report_clock_skew -setup > $reports/final_skew.rpt
report_clock_skew -hold >> $reports/final_skew.rpt
source [file dirname [info script]]/port_skew.tcl
file rename -force $reports/port_skew.rpt $reports/final_port_skew.rpt

# Save a picture
# The supply straps and pins are dropped from this session first, because batch mode cannot hide
# layers and the straps would cover the routes.
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.3 $reports/final.png
puts "USR final: picture in $reports/final.png"
