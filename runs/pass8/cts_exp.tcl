# Run pass8: clock tree experiment on the placed base
# Builds the tree as the clock tree stage does, splits long gated clock nets by
# flow/clock_split.tcl, adds the level of gate_level.tcl with MODE=level (MODE=nolevel leaves it
# out), and counts clock sink pins over 60 and 45 ps at the slow corner: register pins first, then
# the inputs of the tree's own cells.
source $::env(USR_ROOT)/flow/setup.tcl
source $::env(USR_ROOT)/flow/clock_split.tcl
read_stage placed
set block [ord::get_db_block]
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4_ASAP7*}]
set_wire_rc -clock -layer M5
set core_net [[$block findBTerm core_clk] getNet]
foreach iterm [$core_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { $iterm disconnect }
}
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none \
    -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
source [file dirname [info script]]/gate_level.tcl
split_gated_clock_nets 30
if {$::env(MODE) eq "level"} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [level_gate_buffers [expr {30 * $dbu}] 8] level_nets level_buffers
    puts "USR cts: $level_nets first buffers behind a gate given a level of $level_buffers buffers"
}
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(USR_ROOT)/constraints/usr_func.sdc
estimate_parasitics -placement
puts "EXP $::env(MODE) sinks>60: [clock_sink_slews 60]"
puts "EXP $::env(MODE) sinks>45: [clock_sink_slews 45]"
report_clock_skew -setup
report_clock_skew -hold
puts "EXP $::env(MODE) hold [sta::time_sta_ui [sta::worst_slack_cmd min]] setup [sta::time_sta_ui [sta::worst_slack_cmd max]]"
foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1] {
  puts "EXP hold path [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] -> [get_full_name [get_property $path_end endpoint]]"
}
proc walk2 {net depth} {
  set drv ""; set loads {}
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} {set drv $it} else {lappend loads $it}
  }
  set bb [$net getTermBBox]
  set hp [expr {([$bb dx]+[$bb dy])/1000.0}]
  set ds ""
  if {$drv ne ""} { set ds "[[$drv getInst] getName]:[[[$drv getInst] getMaster] getName]" }
  set ws 0
  foreach it $loads { set p [get_pins -quiet "[[$it getInst] getName]/[[$it getMTerm] getName]"]; if {$p eq ""} continue; set s [get_property $p slew_max_rise]; if {$s > $ws} {set ws $s} }
  puts "[string repeat {  } $depth][$net getName] drv $ds loads [llength $loads] hpwl $hp worst_load_slew $ws"
  if {$depth > 3} return
  foreach it $loads {
    set m [[[$it getInst] getMaster] getName]
    if {[string match BUF* $m] || [string match ICG* $m]} {
      set o [[$it getInst] findITerm [expr {[string match ICG* $m] ? "GCLK" : "Y"}]]
      if {[$o getNet] ne "NULL"} {walk2 [$o getNet] [expr {$depth+1}]}
    }
  }
}
set dn [$block findNet {u_stage.defer_clk}]
if {$dn ne "NULL"} { walk2 $dn 0 }
if {[info exists ::env(SAVE)]} { write_db $::env(SAVE) }
