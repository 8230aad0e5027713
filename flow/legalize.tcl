# USR legalization for CI

source [file dirname [info script]]/setup.tcl
read_db $build/global.odb

# Legalize the global placement without repair
# CI holds this database to the floorplan and scan targets. The detailed placement stage would
# take over 20 minutes, most of it in timing repair, which CI does not check.
detailed_placement
check_placement -verbose

stage_done legal
