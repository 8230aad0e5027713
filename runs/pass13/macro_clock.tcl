# Run pass13: macro clock pins on their own BUFx16f beside the leaf, on the saved tree
source $::env(USR_ROOT)/flow/setup.tcl
read_views slow
read_db $build/cts.odb
set_parasitics_defaults
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(USR_ROOT)/constraints/usr_func.sdc
set block [ord::get_db_block]
proc over_60 {label} {
    set count 0
    set worst 0
    foreach pin [all_registers -clock_pins] {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > 60} { incr count }
        if {$slew > $worst} { set worst $slew }
    }
    puts [format "EXP: %-8s %d register clock pins over 60 ps at the slow corner, worst %.1f ps" $label $count $worst]
}
proc macro_arrivals {label} {
    set block [ord::get_db_block]
    set lo 1e9; set hi -1e9
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} continue
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            set arrival [get_property $pin arrival_max_rise]
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            puts [format "EXP: %-8s %-50s arrival %6.1f ps slew %5.1f ps" $label [$inst getName]/[[$iterm getMTerm] getName] $arrival $slew]
        }
    }
}
over_60 before
macro_arrivals before
set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![string match *clk [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        set driver [[$net getFirstOutput] getInst]
        set input [[$driver findITerm A] getNet]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] exp_macro_clock_${count}_buffer]
        set branch [odb::dbNet_create $block exp_macro_clock_$count]
        $branch setSigType CLOCK
        lassign [$driver getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $branch
        $iterm disconnect
        $iterm connect $branch
        incr count
    }
}
puts "EXP: $count macro clock buffers"
estimate_parasitics -placement
over_60 after
macro_arrivals after
