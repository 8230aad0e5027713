# USR floorplan and scan targets

source [file dirname [info script]]/setup.tcl
read_views
set database [expr {[info exists ::env(USR_CHECK_DB)] ? $::env(USR_CHECK_DB) : "$build/final.odb"}]
if {![file exists $database]} {
    puts "USR check: MISS  no database at $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set misses 0
puts "USR check: $database"

proc verdict {ok text} {
    global misses
    if {$ok} {
        puts "USR check: pass  $text"
    } else {
        puts "USR check: MISS  $text"
        incr misses
    }
}

# Check the utilization
# Standard-cell area over core area less macro area, at most 52% (about 48% in the base).
# Fillers and decap cells count toward neither the area nor the threshold voltages. Tap cells
# count toward the area only, as in the SLVT swap at placement.
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
set counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
    if {[string match TAPCELL* [$master getName]]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
    }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
verdict [expr {$utilization <= 52.0}] [format "utilization %.1f%% (limit 52%%, base target 48%%)" $utilization]
verdict [expr {abs([$core dy] / double([$core dx]) - 1.4) < 0.01}] [format "core %.2f x %.2f um, aspect %.3f" \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] [expr {[$core dy] / double([$core dx])}]]

# Check the threshold voltages
set total [tcl::mathop::+ {*}[dict values $counts]]
set slvt [expr {100.0 * [dict get $counts SL] / max($total, 1)}]
verdict [expr {$slvt <= 25.0}] [format "SLVT %.1f%% of %d cells (limit 25%%)" $slvt $total]

# Check the macros
verdict [expr {[llength $macros] == 18}] "[llength $macros] macros (18 expected)"
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set master [[$inst getMaster] getName]
    set north [expr {[$core yMax] - [$box yMax] < $dbu}]
    set south [expr {[$box yMin] - [$core yMin] < $dbu}]
    set band [expr {!$north && !$south}]
    switch $master {
        fakeram_256x128 {
            set ok [expr {($north && $orient in {MY R0}) || ($south && $orient in {R180 MX})}]
        }
        fakeram7_64x256 {
            set ok [expr {[$box xMin] == [$core xMin] && $orient in {MY R180}}]
        }
        fakeregfile_128x64 {
            set ok [expr {$band && $orient eq "R0"}]
        }
        default {
            set ok 0
        }
    }
    verdict $ok "macro $name $master $orient at [format {%.3f %.3f} [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]"
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    if {!$inside} {
        verdict 0 "macro $name lies outside the core"
    }
}

# Check that every context pair faces a shared channel
# A macro whose pins face east (MY, R180) must have its partner, pins west, as its east neighbour.
foreach tier {north south} {
    set row {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
        set box [$inst getBBox]
        if {($tier eq "north") == ([$core yMax] - [$box yMax] < $dbu)} {
            lappend row [list [$box xMin] [$inst getOrient] [$inst getName]]
        }
    }
    set row [lsort -integer -index 0 $row]
    set facing 1
    for {set i 0} {$i < [llength $row]} {incr i 2} {
        set west [lindex $row $i 1]
        set east [lindex $row [expr {$i + 1}] 1]
        if {!($west in {MY R180} && $east in {R0 MX})} {
            set facing 0
        }
    }
    verdict $facing "$tier context pairs face their channels"
}

# Check the keep-outs
# No cell other than a tap or end cap may overlap a macro or its 2 um halo.
set halo [expr {round(2.0 * $dbu)}]
set zones {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend zones [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
}
set intruders 0
foreach inst $cells {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach zone $zones {
        lassign $zone x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            incr intruders
            if {$intruders <= 5} {
                puts "USR check:       [$inst getName] inside the keep-out of [lindex $zone 4]"
            }
        }
    }
}
verdict [expr {$intruders == 0}] "$intruders cells inside macro keep-outs"

# Check the pin sides
set sides {dl_* west pb_* east rng_* south core_clk south core_rst_n south rng_clk south rng_rst_n south scan_* south}
set wrong 0
set checked 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set want ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set want $side
            break
        }
    }
    set have ""
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box xMin] == [$die xMin]} { set have west }
            if {[$box xMax] == [$die xMax]} { set have east }
            if {[$box yMin] == [$die yMin]} { set have south }
            if {[$box yMax] == [$die yMax]} { set have north }
            if {$layer ni {M4 M5 M6 M7}} { set have "$have on $layer" }
        }
    }
    incr checked
    if {$want eq "" || $have ne $want} {
        incr wrong
        puts "USR check:       $name is on '$have', expected '$want'"
    }
}
verdict [expr {$wrong == 0}] "$checked signal pins on their edges"

# Check the routing layers
# The flow must stop signal routing at the layer that the limits lock.
set config [read [open $root/flow/config.mk]]
set limits [read [open $root/signoff/usr.limits.toml]]
regexp {MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> flow_top
regexp {top_layer\s*=\s*"(\S+)"} $limits -> locked_top
verdict [expr {$flow_top eq $locked_top}] "routing top layer $flow_top (locked $locked_top)"
# Walk each signal wire with the decoder, which gives the layer of every path, segment and via.
set top_level [[[ord::get_db_tech] findLayer $locked_top] getRoutingLevel]
set decoder [odb::dbWireDecoder]
set high 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            incr high
        }
    }
}
verdict [expr {$high == 0}] "$high signal wire shapes above $locked_top"

# Check the clock gates
# From the clock tree on, the test enables hang on the buffer tree of scan_mode.
proc buffered_port {iterm} {
    set seen {}
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
            return ""
        }
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set iterm [[$driver getInst] findITerm A]
    }
}

set gates 0
set loose 0
foreach inst $cells {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    if {[buffered_port [$inst findITerm SE]] ne "scan_mode"} {
        incr loose
        puts "USR check:       clock gate [$inst getName] test enable is not on scan_mode"
    }
}
verdict [expr {$loose == 0}] "$gates clock gates opened by scan_mode"

# Check the scan chains
set scan_cells 0
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_cells
    }
}
set plain 0
foreach inst $cells {
    if {[regexp {^DFF(HQN|HQ|LQN|LQ)x} [[$inst getMaster] getName]]} {
        incr plain
    }
}
verdict [expr {$plain == 0}] "$plain plain flip-flops without a scan twin left"

# Follow a chain net through port, repair and hold buffers to the scan inputs and ports that it reaches
proc chain_loads {net} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend loads $inst
        } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend loads {*}[chain_loads [[$inst findITerm Y] getNet]]
        }
    }
    return $loads
}

set stitched 0
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set clocks {}
    set length 0
    set last ""
    set problem ""
    set loads {}
    while {$net ne "NULL" && $length <= $scan_cells} {
        set loads [chain_loads $net]
        set next [lsearch -inline -not -glob $loads *scan_out*]
        if {[llength $loads] > 1 && [lsearch -glob $loads "scan_out*"] < 0} {
            set problem "branches after [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}]"
        }
        if {$next eq "" || [string match scan_* $next]} break
        if {$last ne "" && [string match *stage1* [$last getName]] && [$next getName] ne [string map {stage1 stage2} [$last getName]]} {
            set problem "synchronizer [$last getName] feeds [$next getName]"
        }
        dict set clocks [clock_port [$next findITerm CLK]] 1
        set last $next
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {$length == 0} {
        verdict 0 "chain $chain is not stitched"
        continue
    }
    incr stitched $length
    set ends [expr {[lsearch -exact $loads "scan_out\[$chain\]"] >= 0}]
    set want [expr {$chain == 15 ? "rng_clk" : "core_clk"}]
    if {!$ends} { set problem "does not reach scan_out\[$chain\]" }
    if {[dict keys $clocks] ne [list $want]} { set problem "has clocks [dict keys $clocks], expected $want" }
    if {[string match *stage1* [$last getName]]} { set problem "ends on synchronizer [$last getName]" }
    verdict [expr {$problem eq ""}] "chain $chain, $length cells on $want $problem"
}
verdict [expr {$stitched == $scan_cells}] "$stitched of $scan_cells scan cells in chains"

if {$misses} {
    puts "USR check: $misses targets missed"
    exit 1
}
puts "USR check: all targets met"
