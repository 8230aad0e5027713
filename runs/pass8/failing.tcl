# Run pass8: failing setup endpoints of a saved stage, with the hold buffers on each worst path
# Environment as for the flow stages, plus STAGE (cts) and OUT (the list to write).
source $::env(USR_ROOT)/flow/setup.tcl
read_built_stage $::env(STAGE)
if {[info exists ::env(GRT)]} { set_routing_layers -signal M2-M7 -clock M4-M7; estimate_parasitics -global_routing }
set out [open $::env(OUT) w]
foreach pe [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set pts [get_property $pe points]
  set hb 0
  foreach p $pts { set pin [get_property $p pin]; if {[string match hold* [get_full_name $pin]]} {incr hb} }
  puts $out "[format %.1f [get_property $pe slack]] [get_full_name [get_property $pe startpoint]] [get_full_name [get_property $pe endpoint]] holdbufs $hb"
}
close $out
