# Outline edits for the negative test

set db [odb::dbDatabase_create]
odb::read_db $db $::env(USR_EDIT_IN)
set block [[$db getChip] getBlock]

# Move the first shape of one pin along its edge
# The shift is a whole number of tracks of the pin's own layer, so the shape stays on the grid.
set pin_name $::env(USR_EDIT_PIN)
if {$pin_name ne ""} {
    set bterm [$block findBTerm $pin_name]
    if {$bterm eq "NULL"} {
        error "pin $pin_name is not in $::env(USR_EDIT_IN)"
    }
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set shift [expr {$::env(USR_EDIT_TRACKS) * [$layer getPitch]}]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    set before "$x1 $y1 $x2 $y2"
    if {[$layer getDirection] eq "HORIZONTAL"} {
        incr y1 $shift
        incr y2 $shift
    } else {
        incr x1 $shift
        incr x2 $shift
    }
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    puts "USR outline edit: pin $pin_name [$layer getName] from $before to $x1 $y1 $x2 $y2"
}

# Turn one macro in place
# A FIRM instance refuses a new orientation, and the new orientation keeps the origin rather
# than the lower left corner, so the status is lifted and the corner put back afterwards.
set macro_name $::env(USR_EDIT_MACRO)
if {$macro_name ne ""} {
    set inst [$block findInst $macro_name]
    if {$inst eq "NULL"} {
        error "macro $macro_name is not in $::env(USR_EDIT_IN)"
    }
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    set before [$inst getOrient]
    $inst setPlacementStatus PLACED
    $inst setOrient $::env(USR_EDIT_ORIENT)
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    puts "USR outline edit: macro $macro_name at [$inst getLocation] from $before to [$inst getOrient]"
}

odb::write_db $db $::env(USR_EDIT_OUT)
puts "USR outline edit: written $::env(USR_EDIT_OUT)"
