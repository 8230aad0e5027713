# Run pass9: picture of a saved stage with its placement density
# Environment: DB (database to read) and PNG (picture to write). The supply straps and pins are
# dropped from the session first, as in the placement stage's picture.
read_db $::env(DB)
foreach net [[ord::get_db_block] getNets] {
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
save_image -resolution 0.3 -display_option {{Heat Maps/Placement Density} true} $::env(PNG)
