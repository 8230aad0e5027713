# USR detailed placement

source [file dirname [info script]]/setup.tcl
read_stage global
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

# Keep repair off the cells that synthesis may not use
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4_ASAP7*}]

# Buffer the ports
# The chains are stitched by now, so the scan ports get their buffers too.
buffer_ports
puts "USR place: ports buffered, [llength [$block getInsts]] instances"

# Repair slew and capacitance
# SLVT stays out of design repair. It is kept for the cells of failing paths, because the limits
# allow at most a quarter of the cells in SLVT.
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
estimate_parasitics -placement
repair_design
puts "USR place: design repaired, [llength [$block getInsts]] instances"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Move failing paths to SLVT
# A fifth of the cells may go to SLVT here, worst slack first. The clock tree and its repair add
# about 15% more cells, which leaves room under the quarter that the requirements allow.
source [file dirname [info script]]/vt_swap.tcl
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# Bar the fractional drives again
# Freeing every SLVT cell also freed the SLVT cells of the platform's barred sizes. Synthesis had
# mapped a NOR2x1 on the final revision's worst path, and after the tree it was a NOR2xp67 in
# SLVT driving a long wire in 110.9 ps (run pass12-fcs).
set_dont_use [get_lib_cells {*/*x1p*_ASAP7_75t_SL */*xp*_ASAP7_75t_SL}]
estimate_parasitics -placement
swap_to_slvt 0 0.20

# Repair setup
# Bounds as after the clock tree. The clocks are still ideal here.
repair_timing -setup -repair_tns 5 -max_iterations 100 -skip_last_gasp -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

# Group the paths by kind
# A path from a macro is an SRAM read and a path into one an SRAM write, ahead of the port groups.
set macro_cells [get_cells -hierarchical -filter "ref_name =~ fake*" *]
set macros [lmap cell $macro_cells {get_full_name $cell}]
group_path -name sram_read -from $macro_cells
group_path -name sram_write -to $macro_cells
group_path -name input -from [all_inputs -no_clocks]
group_path -name output -to [all_outputs]

# Report timing at the slow corner
# The constraints carry the 5% derates, the 10% SRAM derate and the 25 ps setup uncertainty.
# Scan enables and clock gates are held in their functional state by case analysis.
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} > $reports/placed_setup_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 3 > $reports/placed_hold_fast.rpt
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "USR place: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]

# Sort the failing paths by unit and kind
# Depth counts the cells between launch and capture, and wire is the part of the arrival that
# lies on nets.
proc unit_of {name} {
    if {[string first / $name] < 0} {
        return port
    }
    return [lindex [split $name /] 0]
}
proc kind_of {start end macros} {
    set start_cell [file dirname $start]
    set end_cell [file dirname $end]
    if {$start_cell in $macros} { return sram_read }
    if {$end_cell in $macros} { return sram_write }
    if {$start_cell eq "."} { return input }
    if {$end_cell eq "."} { return output }
    return reg
}
set table [open $reports/placed_paths_slow.rpt w]
puts $table [format "%8s  %-10s %-14s %-14s %5s %7s %7s  %s" slack_ps kind from to depth arrival wire "startpoint endpoint"]
set summary [dict create]
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set points [get_property $path_end points]
    set depth 0
    set wire 0.0
    set driven ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "output"} {
            incr depth
            set driven $arrival
        } elseif {$driven ne ""} {
            set wire [expr {$wire + $arrival - $driven}]
        }
    }
    set start [get_full_name [get_property [lindex $points 0] pin]]
    set end [get_full_name [get_property [lindex $points end] pin]]
    set kind [kind_of $start $end $macros]
    set key [format "%-10s %-14s %-14s" $kind [unit_of $start] [unit_of $end]]
    puts $table [format "%8.1f  %s %5d %7.1f %7.1f  %s %s" [get_property $path_end slack] $key [expr {max($depth - 1, 0)}] $arrival $wire $start $end]
    dict lappend summary $key [list [get_property $path_end slack] [expr {max($depth - 1, 0)}]]
}
close $table
puts "USR place: failing endpoints by kind and unit (count, worst slack in ps, deepest logic)"
foreach key [lsort [dict keys $summary]] {
    set entries [dict get $summary $key]
    set worst [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 0}]]
    set deepest [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]
    puts [format "USR place:   %s %6d %8.1f %4d" $key [llength $entries] $worst $deepest]
}

# Count area and threshold voltages
set cell_area 0.0
set macro_area 0.0
set counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts [format "USR place: %d cells, %.0f um2 of cells, %.0f um2 of macros, core %.0f um2, utilization %.1f%%" \
    $cells $cell_area $macro_area $core_area [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
puts [format "USR place: LVT %d, RVT %d, SLVT %d (%.1f%%)" [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]

stage_done placed

# Report density by region
source [file dirname [info script]]/regions.tcl
set table [open $reports/region_density.rpt w]
puts $table [format "%-16s %10s %10s %10s %8s  %s" region free_um2 budget_um2 cells_um2 density verdict]
foreach {name box} [usr_regions] {
    lassign $box x0 y0 x1 y1
    set free 0.0
    foreach row [$block getRows] {
        set rect [$row getBBox]
        set dx [expr {min([$rect xMax], $x1) - max([$rect xMin], $x0)}]
        set dy [expr {min([$rect yMax], $y1) - max([$rect yMin], $y0)}]
        if {$dx > 0 && $dy > 0} {
            set free [expr {$free + $dx * $dy / double($dbu * $dbu)}]
        }
    }
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set rect [$inst getBBox]
        set cx [expr {([$rect xMin] + [$rect xMax]) / 2}]
        set cy [expr {([$rect yMin] + [$rect yMax]) / 2}]
        if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
            set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
    }
    set budget [expr {$region_ceiling * $free}]
    set density [expr {$free > 0 ? 100.0 * $used / $free : 0}]
    set verdict [expr {$used <= $budget ? "within" : "over"}]
    puts $table [format "%-16s %10.0f %10.0f %10.0f %7.1f%%  %s" $name $free $budget $used $density $verdict]
}
close $table
puts [exec cat $reports/region_density.rpt]

# Save a picture
# Batch mode cannot hide layers, so the supply straps and pins are dropped from the session
# first. Cells show only below 0.25 um a pixel, which makes a picture of 2 MB, so the placement
# density map stands in for them. Qt needs its offscreen platform on a machine without a display.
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
save_image -resolution 0.3 -display_option {{Heat Maps/Placement Density} true} $reports/placed.png
puts "USR place: picture in $reports/placed.png"
