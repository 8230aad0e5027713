# USR global placement and scan chains

source [file dirname [info script]]/setup.tcl
read_stage pdn
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Limit the density at the staging channels
# Each staging macro has its 512 data pins on the edge that faces the channel to the first
# context macro of its tier, and the register block's counters settle in the south one beside
# the ring ports. At the placer's own density, global route of the clock tree stage overflowed
# by 1,995 of 2,294 units over the channel and 40 um of the band beyond its mouth. A 40% limit
# over that area cut the overflow there to 41 in a trial (run record route-base). The blockage
# is partial, so the area still holds cells.
proc staging_channels {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set mouth [expr {round(40 * $dbu)}]
    set channels {}
    foreach staging [$block getInsts] {
        if {[[$staging getMaster] getName] ne "fakeram7_64x256"} continue
        set box [$staging getBBox]
        set north [expr {[$box yMin] > $middle}]

        # Find the next macro east in the same tier
        set next [$core xMax]
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock] || $inst eq $staging} continue
            set other [$inst getBBox]
            if {([$other yMin] > $middle) != $north} continue
            if {[$other xMin] >= [$box xMax] && [$other xMin] < $next} {
                set next [$other xMin]
            }
        }
        if {$north} {
            lappend channels [list [$box xMax] [expr {[$box yMin] - $mouth}] $next [$box yMax]]
        } else {
            lappend channels [list [$box xMax] [$box yMin] $next [expr {[$box yMax] + $mouth}]]
        }
    }
    return $channels
}
set staging_density 40
foreach channel [staging_channels] {
    lassign $channel x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setMaxDensity $staging_density
    puts [format "USR place: staging channel %.1f %.1f %.1f %.1f um at %d%% density" \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $staging_density]
}
if {[llength [staging_channels]] != 2} {
    error "USR place: found [llength [staging_channels]] staging channels, not 2"
}

# Spread the cells
# At a target density of 0.62 the west band between the staging macros filled to 60% (run
# pass2-base): the decoder link's registers, the staging write path and the register block's
# counters met there, and detailed routing left 20,944 of its 20,974 located markers in that band
# while the rest of the core stood at 42.5%. The target is lowered to 0.55, routability mode
# inflates the cells where the estimated routing demand exceeds supply, and timing mode weights
# the nets of the worst paths, which the lower target would otherwise stretch. CI turns both
# modes off, because it checks constraints and targets rather than routes and paths.
set_routing_layers -signal M2-M7 -clock M4-M7
set placement_modes {}
if {![info exists ::env(USR_GPL_ROUTABILITY)] || $::env(USR_GPL_ROUTABILITY)} {
    lappend placement_modes -routability_driven
}
if {![info exists ::env(USR_GPL_TIMING)] || $::env(USR_GPL_TIMING)} {
    lappend placement_modes -timing_driven
}
global_placement -density 0.55 {*}$placement_modes

# Remove the density limits
# The detailed placer treats any placement blockage as a full one, and failed on 22 cells left
# in the middle of the channels.
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# Collect the scan cells by clock
# A synchronizer first stage travels with its second stage right behind it, so that it feeds
# nothing but that stage, and no chain ends on it.
set units [dict create core_clk {} rng_clk {}]
set second_stages {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[string match *stage2* $name] && [$block findInst [string map {stage2 stage1} $name]] ne "NULL"} {
        lappend second_stages $name
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $units $clock]} {
        error "USR scan: $name is clocked from '$clock'"
    }
    set members [list $inst]
    if {[string match *stage1* $name]} {
        set partner [$block findInst [string map {stage1 stage2} $name]]
        if {$partner eq "NULL" || [clock_port [$partner findITerm CLK]] ne $clock} {
            error "USR scan: $name has no second stage on $clock"
        }
        lappend members $partner
    }
    lassign [$inst getLocation] x y
    dict lappend units $clock [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $members]
}

# Order the cells in a serpentine
# Rows of 10 um are walked east and west in turn, and the walk is cut into equal chains.
proc serpentine {units} {
    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set band [expr {int($y / 10.0)}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $key $unit]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $entry 2 2]
    }
    return $ordered
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Stitch one chain
# scan_out is tied low in the RTL, so its tie is cut away first, and the tie's net is renamed
# so that the netlist does not show it as a second driver of the port.
proc stitch {index cells} {
    set block [ord::get_db_block]
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $cells {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        $old rename "[$old getName]_unused"
    }
    $scan_out connect $previous
    puts "USR scan: chain $index has [llength $cells] cells"
}

# Cut the core_clk cells into strips that start and end at the south edge
# The cells are cut by x into 15 strips of equal count, west to east. Each chain runs north
# through the western half of its strip in rows of 10 um and back south through the eastern
# half, so that both its scan_in and its scan_out net end at the south edge, where the scan
# ports are. Cut into bands from the south instead (run pass6-base), the northernmost chain
# ended 300 um from its port, and scan_out[14] missed its mission-mode output budget by 101.2 ps
# in the sign-off of that run.
proc rows {units direction} {
    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set band [expr {int($y / 10.0)}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list [expr {$direction * $band}] $key $unit]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $entry 2 2]
    }
    return $ordered
}

proc strips {units count} {
    set sorted [lsort -real -index 0 $units]
    set total [llength $sorted]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {int(round($chain * $total / double($count)))}]
        set last [expr {int(round(($chain + 1) * $total / double($count))) - 1}]
        set strip [lrange $sorted $first $last]
        set half [expr {[llength $strip] / 2}]
        set north [rows [lrange $strip 0 [expr {$half - 1}]] 1]
        set south [rows [lrange $strip $half end] -1]
        lappend chains [concat {*}$north {*}$south]
    }
    return $chains
}

set chain 0
foreach cells [strips [dict get $units core_clk] 15] {
    stitch $chain $cells
    incr chain
}
stitch 15 [concat {*}[serpentine [dict get $units rng_clk]]]
puts "USR scan: [llength $second_stages] synchronizer second stages follow their first"

# Remove ties left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $inst
    }
}

stage_done global
