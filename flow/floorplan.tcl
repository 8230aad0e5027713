# USR floorplan

source [file dirname [info script]]/setup.tcl

# Read the netlist
read_views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(USR_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_verilog $build/synth.v
link_design usr
read_sdc $root/constraints/usr_func.sdc
set_parasitics_defaults

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}] }

# Count the netlist by unit
# Cells outside any unit instance count as top.
array set count {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set unit [lindex [split [$inst getName] /] 0]
    if {$unit eq [$inst getName]} {
        set unit top
    }
    if {![info exists count($unit,cells)]} {
        foreach key {cells area flops buffers slvt} {
            set count($unit,$key) 0
        }
    }
    set name [$master getName]
    incr count($unit,cells)
    set count($unit,area) [expr {$count($unit,area) + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[regexp {^(DFF|SDF|ASYNC)} $name]} { incr count($unit,flops) }
    if {[string match BUF* $name]} { incr count($unit,buffers) }
    if {[string match *_ASAP7_75t_SL $name]} { incr count($unit,slvt) }
}
set units [lsort [lmap key [array names count *,cells] {lindex [split $key ,] 0}]]
foreach key {cells area flops buffers slvt} {
    set count(total,$key) 0
    foreach unit $units {
        set count(total,$key) [expr {$count(total,$key) + $count($unit,$key)}]
    }
}
puts [format "USR synth: %-16s %8s %10s %8s %8s %6s" unit cells area_um2 flops buffers slvt]
foreach unit [concat $units total] {
    puts [format "USR synth: %-16s %8d %10.1f %8d %8d %6d" $unit $count($unit,cells) $count($unit,area) \
        $count($unit,flops) $count($unit,buffers) $count($unit,slvt)]
}
puts [format "USR synth: SLVT %.1f%% of the cells" [expr {100.0 * $count(total,slvt) / $count(total,cells)}]]

# Keep the synthesis buffers
# The stock flow removes them here. Without them repair_design rebuilt the high-fanout nets as
# long buffer chains, and placed timing was 1.4 ns worse.
puts "USR floorplan: [llength [$block getInsts]] instances"

# Size the outline
# The core is 1.4 times as tall as it is wide. Its width comes from the final revision's placed
# area and is the same for both revisions.
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite asap7sc7p5t] ne "NULL"} {
        set site [$lib findSite asap7sc7p5t]
    }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set core_width [expr {round($::env(USR_CORE_WIDTH) / $site_width) * $site_width}]
set core_height [expr {round(1.4 * $core_width / $row_height) * $row_height}]
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "USR floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

# Give every tied pin its own tie cell
set tie_masters {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master] && $master ni $tie_masters} {
        lappend tie_masters $master
    }
}
foreach master $tie_masters {
    set pin [expr {[string match TIEHI* $master] ? "H" : "L"}]
    repair_tie_fanout -separation 2 [lindex [get_lib_pins */$master/$pin] 0]
}

# Leave the new ties to global placement
# repair_tie_fanout marks them placed beside their loads before any row exists, and the grid
# check then finds their supply pins off the rails.
set ties 0
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus NONE
        incr ties
    }
}
puts "USR floorplan: $ties tie cells"

# Compare the synthesized area with the outline
# Each plain flip-flop is counted at the size of its scan twin, which it becomes in the next stage.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set free_area [expr {$core_width * $core_height - $macro_area}]
set target [expr {$rev eq "base" ? 0.48 : 0.52}]
set width_needed [expr {sqrt(($macro_area + $cell_area / $target) / 1.4)}]
puts [format "USR floorplan: cells %.0f um2, macros %.0f um2, utilization %.1f%%" $cell_area $macro_area [expr {100.0 * $cell_area / $free_area}]]
puts [format "USR floorplan: %.0f%% of the free area needs a core width of %.1f um" [expr {100 * $target}] $width_needed]

# Find the macros
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}
set staging [macros_of fakeram7_64x256]
set contexts [macros_of fakeram_256x128]
set fifos [macros_of fakeregfile_128x64]
if {[llength $staging] != 2 || [llength $contexts] != 12 || [llength $fifos] != 4} {
    error "USR floorplan: expected 2, 12 and 4 macros, found [llength $staging], [llength $contexts] and [llength $fifos]"
}
proc size_of {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}
lassign [size_of [lindex $staging 0]] staging_width staging_height
lassign [size_of [lindex $contexts 0]] context_width context_height
lassign [size_of [lindex $fifos 0]] fifo_width fifo_height

# Step a macro down by whole M4 tracks when its snap to the tracks has pushed it past the core top.
proc put_macro {name x y orientation} {
    global margin
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set top [[$block getCoreArea] yMax]
    place_macro -macro_name $name -location [list [expr {$margin + $x}] [expr {$margin + $y}]] -orientation $orientation
    set excess [expr {[[$inst getBBox] yMax] - $top}]
    if {$excess > 0} {
        set pitch [[[ord::get_db_tech] findLayer M4] getPitch]
        lassign [$inst getLocation] left bottom
        $inst setPlacementStatus PLACED
        $inst setLocation $left [expr {$bottom - int(ceil($excess / double($pitch))) * $pitch}]
    }
    $inst setPlacementStatus FIRM
    puts [format "USR floorplan: %-40s %-4s at %8.3f %8.3f" $name $orientation $x $y]
}

# Place the context tiers
# Every macro has its pins on its west edge, read data lowest. The north tier pairs MY with R0 and
# the south tier R180 with MX, so each pair faces a shared channel with its read pins next to the
# central band. The space left over is shared equally by the staging channel and the three pair
# channels.
set gap [expr {($core_width - $staging_width - 6 * $context_width) / 4.0}]
if {$gap < 4.0} {
    error "USR floorplan: channels of [format %.2f $gap] um are too narrow"
}
set north_y [expr {$core_height - $context_height}]
foreach context $contexts {
    set bank [lindex [regexp -all -inline {\d+} [string map {u_macro {}} $context]] end]
    set slice ""
    foreach patterns $::env(USR_CTX_SLICES) {
        foreach pattern $patterns {
            if {[string match $pattern $context] && $slice eq ""} {
                set slice [lsearch -exact $::env(USR_CTX_SLICES) $patterns]
            }
        }
    }
    if {$slice eq ""} {
        error "USR floorplan: $context matches no context slice"
    }
    set pair_x [expr {$staging_width + $gap + $slice * (2 * $context_width + $gap)}]
    set east_x [expr {$pair_x + $context_width + $gap}]
    switch $bank {
        0 { put_macro $context $pair_x 0 R180 }
        1 { put_macro $context $east_x 0 MX }
        2 { put_macro $context $pair_x $north_y MY }
        3 { put_macro $context $east_x $north_y R0 }
    }
}

# Place the staging macros
# Both face east with their read pins toward the central band. The corners that they leave hold
# the staging side band and MAP store (north) and the registers and ring node (south).
put_macro [lindex $staging 0] 0 [expr {$context_height - $staging_height}] R180
put_macro [lindex $staging 1] 0 $north_y MY

# Place the output FIFO
# The four macros stand in a row at the east end of the band, each with a channel on its pin side,
# and leave a strip for the output registers along the east edge.
set band_bottom $context_height
set band_top $north_y
set fifo_gap 4.0
set output_strip 6.0
set fifo_y [expr {$band_bottom + ($band_top - $band_bottom - $fifo_height) / 2.0}]
set fifo_x [expr {$core_width - $output_strip - 4 * $fifo_width - 3 * $fifo_gap}]
foreach fifo $fifos {
    put_macro $fifo $fifo_x $fifo_y R0
    set fifo_x [expr {$fifo_x + $fifo_width + $fifo_gap}]
}

# Take the macros of the base revision
# The final revision copies every macro's place and orientation from the base's floorplan, so the
# two share one outline whatever this script computes. The FCS context slice stands where the base
# keeps its reserved banks.
proc open_base {} {
    set db [odb::dbDatabase_create]
    odb::read_db $db [file join [file dirname $::build] base floorplan.odb]
    return [[$db getChip] getBlock]
}
if {$rev ne "base"} {
    set base [open_base]
    if {[[$base getDieArea] ll] ne [[$block getDieArea] ll] || [[$base getDieArea] ur] ne [[$block getDieArea] ur]} {
        error "USR floorplan: die area differs from the base revision's"
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [string map {u_group_f.bank reserved_bank} [$inst getName]]
        set source [$base findInst $name]
        if {$source eq "NULL"} {
            error "USR floorplan: [$inst getName] has no macro $name in the base revision"
        }
        $inst setPlacementStatus PLACED
        $inst setOrient [$source getOrient]
        $inst setLocation {*}[$source getLocation]
        $inst setPlacementStatus FIRM
    }
    puts "USR floorplan: macros copied from the base revision"
}

# Cut rows and insert taps
# A halo of 2 um keeps cells off every macro edge and leaves the pins, which sit on every M4
# track, room to climb to M5.
tapcell -distance 25 -halo_width_x 2.0 -halo_width_y 2.0 \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Place the pins
# Pins sit on the tracks of their layer, spread evenly over their span in a fixed order, so the
# final revision gets the same places from the same script.
proc ports_matching {patterns} {
    set found {}
    foreach pattern $patterns {
        set names {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
        foreach name [lsort -dictionary $names] {
            if {$name ni $found} {
                lappend found $name
            }
        }
    }
    return $found
}

proc place_edge {edge layer_name patterns low high} {
    global margin die_width
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set layer [$tech findLayer $layer_name]
    set width [um [$layer getWidth]]
    set length [expr {8 * $width}]
    set grid [$block findTrackGrid $layer]
    set names [ports_matching $patterns]
    if {$edge eq "south"} {
        set tracks [$grid getGridX]
    } else {
        set tracks [$grid getGridY]
    }
    set usable {}
    foreach track $tracks {
        set position [um $track]
        if {$position >= $margin + $low && $position <= $margin + $high} {
            lappend usable $position
        }
    }
    set step [expr {double([llength $usable]) / [llength $names]}]
    if {$step < 2} {
        error "USR floorplan: $edge edge has [llength $usable] tracks for [llength $names] pins"
    }
    set index 0
    foreach name $names {
        set position [lindex $usable [expr {int(($index + 0.5) * $step)}]]
        switch $edge {
            west  { place_pin -pin_name $name -layer $layer_name -location [list 0 $position] -pin_size [list $length $width] -force_to_die_boundary }
            east  { place_pin -pin_name $name -layer $layer_name -location [list $die_width $position] -pin_size [list $length $width] -force_to_die_boundary }
            south { place_pin -pin_name $name -layer $layer_name -location [list $position 0] -pin_size [list $width $length] -force_to_die_boundary }
        }
        incr index
    }
    puts "USR floorplan: [llength $names] pins on the $edge edge, $layer_name, [format %.1f $step] tracks apart"
    return $names
}

set placed {}
lappend placed {*}[place_edge west M4 {dl_data* dl_vld dl_bytes* dl_pass dl_eocw dl_eog dl_sog dl_chan* dl_sid* dl_flow* dl_credit dl_ready} $band_bottom $band_top]
lappend placed {*}[place_edge east M4 {pb_tdata* pb_tkeep* pb_tvalid pb_tready pb_tlast pb_tuser*} $band_bottom $band_top]
lappend placed {*}[place_edge south M5 {rng_in_* rng_out_* rng_clk rng_rst_n core_rst_n core_clk scan_en scan_mode scan_in* scan_out*} 0 [expr {$staging_width + $gap}]]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} {
        error "USR floorplan: port [$bterm getName] has no edge"
    }
}

# Take the pins of the base revision
if {$rev ne "base"} {
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set source [$base findBTerm [$bterm getName]]
        if {$source eq "NULL"} {
            error "USR floorplan: port [$bterm getName] is not in the base revision"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        foreach source_pin [$source getBPins] {
            set bpin [odb::dbBPin_create $bterm]
            foreach box [$source_pin getBoxes] {
                set layer [$tech findLayer [[$box getTechLayer] getName]]
                odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
            $bpin setPlacementStatus FIRM
        }
    }
    puts "USR floorplan: pins copied from the base revision"
}

stage_done floorplan
