# Run pass7: clock tree experiment on a placed database
# Builds the tree as the clock tree stage does, with extra commands (PRE_CTS), extra flags
# (CTS_EXTRA) and an optional split of long gated clock nets (LEAF, in um), then counts the
# register clock pins over 45 and 60 ps at the slow corner on the placement estimate.
# Environment as for the flow stages (USR_ROOT, USR_REV, USR_BUILD, PLATFORM_DIR, USR_VT), plus
# LABEL, and MODE for leaves.tcl; SAVE writes the database.
source $::env(USR_ROOT)/flow/setup.tcl
source [file dirname [info script]]/clkslew.tcl
read_stage placed
set block [ord::get_db_block]
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4_ASAP7*}]
set_wire_rc -clock -layer M5
set core_net [[$block findBTerm core_clk] getNet]
foreach iterm [$core_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { $iterm disconnect }
}
repair_clock_inverters
set t0 [clock seconds]
eval $::env(PRE_CTS)
eval clock_tree_synthesis -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none \
    -root_buf BUFx12_ASAP7_75t_L -buf_list {{BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}} $::env(CTS_EXTRA)
puts "CTS took [expr {[clock seconds]-$t0}] s"
if {[info exists ::env(LEAF)]} { source [file dirname [info script]]/leaves.tcl; split_long_leaves $::env(LEAF) }
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(USR_ROOT)/constraints/usr_func.sdc
estimate_parasitics -placement
clk_slew_report $::env(LABEL)
report_clock_skew -setup
set n 0; foreach inst [$block getInsts] { if {[string match clkbuf* [$inst getName]]} {incr n} }
puts "CLKBUFS $n"
if {[info exists ::env(SAVE)]} { write_db $::env(SAVE) }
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
  foreach it $loads { set p [get_pins "[[$it getInst] getName]/[[$it getMTerm] getName]"]; set s [get_property $p slew_max_rise]; if {$s > $ws} {set ws $s} }
  puts "[string repeat {  } $depth][$net getName] drv $ds loads [llength $loads] hpwl $hp worst_load_slew $ws"
  foreach it $loads {
    set m [[[$it getInst] getMaster] getName]
    if {[string match BUF* $m] || [string match ICG* $m]} {
      set o [[$it getInst] findITerm [expr {[string match ICG* $m] ? "GCLK" : "Y"}]]
      if {[$o getNet] ne "NULL"} {walk2 [$o getNet] [expr {$depth+1}]}
    }
  }
}
set g [[[$block findInst {u_regs.g_cw\[90\].u_gate.u_icg}] findITerm CLK] getNet]
walk2 $g 0
set dn [$block findNet {u_stage.defer_clk}]
if {$dn ne "NULL"} { walk2 $dn 0 }
