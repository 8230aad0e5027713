# USR constraints view of one mode

source [file dirname [info script]]/setup.tcl
set mode $::env(USR_VIEW_MODE)
set views $build/views
file mkdir $views

# Load the routed block
# The mean clock arrival that the port budgets count from is found when the constraints are read,
# so the parasitics of both corners are read first, as in the final stage.
read_views
read_db $build/final.odb
set_parasitics_defaults
foreach corner {slow fast} {
    read_spef -corner $corner $build/final_$corner.spef
}

# Write the mode's constraints as read
set ::clock_tree_built 1
read_sdc $root/constraints/usr_$mode.sdc
write_sdc $views/usr_$mode.sdc
puts "USR views: wrote $views/usr_$mode.sdc"
