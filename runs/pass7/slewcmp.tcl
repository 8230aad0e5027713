# Run pass7: slew of the sign-off's slew-failing pins, extracted against the placement estimate
# ROUTED is the build folder of a routed revision (final.odb, final_slow.spef), PINS a list of
# pins, one a line (from the sign-off's max_slew.rpt), OUT the table written:
# pin, extracted slew, estimated slew (ps), net, driver pin, driver cell, fanout.
source $::env(USR_ROOT)/flow/setup.tcl
read_views slow
read_db $::env(ROUTED)/final.odb
set_parasitics_defaults
read_spef $::env(ROUTED)/final_slow.spef
set ::clock_tree_built 1
read_sdc $::env(USR_ROOT)/constraints/usr_func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
set f [open $::env(PINS)]; set pins [split [string trim [read $f]] \n]; close $f
array set ext {}
foreach p $pins { set pin [get_pins $p]; set ext($p) [expr {max([get_property $pin slew_max_rise],[get_property $pin slew_max_fall])}] }
estimate_parasitics -placement
set out [open $::env(OUT) w]
foreach p $pins {
  set pin [get_pins $p]
  set est [expr {max([get_property $pin slew_max_rise],[get_property $pin slew_max_fall])}]
  set net [get_nets -of_objects $pin]
  set drv [get_pins -of_objects $net -filter "direction == output"]
  set fo [llength [get_pins -of_objects $net -filter "direction == input"]]
  puts $out "$p $ext($p) $est [get_full_name $net] [get_full_name $drv] [get_property [get_cells -of_objects $drv] ref_name] $fo"
}
close $out
