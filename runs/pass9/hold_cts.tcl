# Run pass9: the clock tree stage's hold repair, from the database saved ahead of it
# Reads cts_setup.odb and runs the rest of the clock tree stage as flow/cts.tcl has it, so that
# a change to the hold repair is judged without building the tree again. Environment as for the
# flow stages.
source $::env(USR_ROOT)/flow/setup.tcl
read_views
read_db $build/cts_setup.odb
set_parasitics_defaults
set block [ord::get_db_block]
set reports $build/reports
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4_ASAP7*}]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $root/constraints/usr_func.sdc
estimate_parasitics -placement

# Report slack and cell counts
proc report_slack {label} {
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    puts [format "USR cts: %-14s setup WNS %.1f ps, TNS %.1f ns, hold WNS %.1f ps, %d cells, SLVT %.1f%%" \
        $label $wns [expr {$tns / 1000.0}] $hold $cells [expr {100.0 * $slvt / $cells}]]
}

# Report hold at the macro inputs
proc report_macro_hold {label} {
    set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*" *] -filter "direction == input"]
    set worst ""
    foreach path_end [find_timing_paths -path_delay min -to $pins -group_path_count 1 -corner fast] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    puts [format "USR cts: %-14s hold WNS at the macro inputs, fast corner, %.1f ps" $label $worst]
}

report_slack "reloaded"

# Save the tree ahead of hold repair, and count the hold misses by class
# Hold experiments restart from this database.
source $root/flow/hold_classes.tcl
report_hold_classes $reports/cts_hold_classes.rpt

# Repair hold without setup loss
# Hold is repaired to the constraints' own uncertainty, with no further margin, and a delay cell
# may not take a path below zero setup slack. In run pass8-base this repair ran with a 10 ps margin
# and allowed setup misses: it added 19,352 delay cells and took setup from -36.0 to -154.7 ps,
# because it put them where long paths pass too, in front of the input buffer of pb_tready (all
# 256 stream data registers behind one HB4xp67) and on the parser's FIFO slot inputs. Hold that
# is left is repaired at the global route and by the ECO stage on the extracted routes.
# The kit's delay cells (HB3xp67, HB4xp67) are freed for this repair only. They give 2.6 times a
# BUFx2's delay, and in run full-pass 14,941 of the 20,123 hold buffers sat on the scan inputs.
set delay_cells [get_lib_cells {*/HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 0 -verbose
report_slack "func hold"

# Repair hold on the shift paths
# The scan controls are freed for this pass, so that the shift paths, which mission mode holds
# off by case analysis, get their hold buffers too. They are timed at the chip's shift clock,
# not against a top level, so they take no margin either.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin 0 -verbose
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_dont_use $delay_cells
report_slack "hold repaired"
report_macro_hold "hold repaired"
report_hold_classes $reports/cts_hold_classes_left.rpt

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

stage_done cts

# Report the trees and the port registers
estimate_parasitics -placement
report_clock_skew -setup > $reports/cts_skew.rpt
report_clock_skew -hold >> $reports/cts_skew.rpt
report_checks -corner slow -path_delay max -group_path_count 3 -format full_clock_expanded > $reports/cts_setup_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 3 -format full_clock_expanded > $reports/cts_hold_fast.rpt
report_slack "final"

# Count the clock pins over the sign-off's clock slew limit at the slow corner
# The limit is 60 ps at TT, and the slow corner reads higher, so this count is an upper bound.
set over 0
set worst 0
foreach pin [all_registers -clock_pins] {
    foreach transition {rise fall} {
        set slew [get_property $pin slew_max_$transition]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > 60} {
        incr over
    }
}
puts [format "USR cts: %d register clock pins over 60 ps at the slow corner, worst %.1f ps" $over $worst]
source $root/flow/port_skew.tcl
