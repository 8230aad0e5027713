# Run pass10: failing setup endpoints at global route with each capture register's clock arrival and the room on the paths it launches
# Environment as for the flow stages, plus STAGE (global_routed) and OUT (the table to write).
source $::env(USR_ROOT)/flow/setup.tcl
read_built_stage $::env(STAGE)
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -global_routing
set block [ord::get_db_block]
set out [open $::env(OUT) w]
puts $out "slack launch capture outslack holdD holdSI clknet sinks endpoint"
set rows {}
foreach pe [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set inst [get_full_name [get_property $pe endpoint]]
  regsub {/[^/]+$} $inst {} inst
  lappend rows [list [get_property $pe slack] [expr {[$pe source_clk_latency]*1e12}] [expr {[$pe target_clk_delay]*1e12}] $inst]
}
puts "SCAN [llength $rows] endpoints"
foreach row $rows {
  lassign $row slack launch capture inst
  set q [get_pins -quiet $inst/QN]
  set os NA; set hd NA; set hs NA; set cn NA; set ns 0
  if {$q ne ""} { set os [format %.1f [get_property $q slack_max]] }
  set d [get_pins -quiet $inst/D]; if {$d ne ""} { set hd [format %.1f [get_property $d slack_min]] }
  set s [get_pins -quiet $inst/SI]; if {$s ne ""} { set hs [format %.1f [get_property $s slack_min]] }
  set oi [$block findInst $inst]
  if {$oi ne "NULL"} {
    set ck [$oi findITerm CLK]
    if {$ck ne "NULL" && [$ck getNet] ne "NULL"} { set cn [[$ck getNet] getName]; set ns [llength [[$ck getNet] getITerms]] }
  }
  puts $out [format "%.1f %.1f %.1f %s %s %s %s %d %s" $slack $launch $capture $os $hd $hs $cn $ns $inst]
}
close $out
puts "SCAN done"
