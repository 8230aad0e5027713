# USR hand-off views of one corner

source [file dirname [info script]]/setup.tcl
set corner $::env(USR_VIEW_CORNER)
set views $build/views
file mkdir $views

# Load one corner alone
# With both corners in one session, the fast view took the slow clock-to-output.
read_views $corner
read_db $build/final.odb
set_parasitics_defaults
read_spef $build/final_$corner.spef

# Read the constraints without driving cells or output loads
# write_timing_model counts an input's driving cell into every arc, which hides hold at the top.
# It also keeps the output load in the clock-to-output tables, which then count the top's own
# load a second time, so the outputs are left unloaded.
set source [open $root/constraints/usr_func.sdc]
set copy [open $views/usr_func_no_drive.sdc w]
foreach line [split [read $source] \n] {
    set command [string trim $line]
    if {![string match set_driving_cell* $command] && ![string match {set_load * \[all_outputs\]} $command]} {
        puts $copy $line
    }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $views/usr_func_no_drive.sdc

# Write the timing model and the abstract
write_timing_model -library_name usr_$corner -cell_name usr $views/usr_$corner.lib
puts "USR views: wrote $views/usr_$corner.lib"
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/usr.lef
    puts "USR views: wrote $views/usr.lef"
}
