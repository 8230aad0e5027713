# Run pass9: clock arrival at every register, clock gate and macro clock pin of a saved stage
# Environment as for the flow stages, plus STAGE (cts) and OUT (the list to write).
source $::env(USR_ROOT)/flow/setup.tcl
read_built_stage $::env(STAGE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]
proc gate_of {iterm} {
  for {set d 0} {$d < 40} {incr d} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return none }
    if {[llength [$net getBTerms]]} { return ungated }
    set drv ""
    foreach c [$net getITerms] { if {[$c isOutputSignal]} {set drv $c} }
    if {$drv eq ""} { return none }
    set di [$drv getInst]
    if {[string match ICG* [[$di getMaster] getName]]} { return [$di getName] }
    set iterm [$di findITerm A]
    if {$iterm eq "NULL"} { return none }
  }
  return none
}
set out [open $::env(OUT) w]
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  set mn [$m getName]
  if {[string match SDF* $mn] || [string match DFF* $mn] || [string match ICG* $mn]} {
    set it [$inst findITerm CLK]
  } elseif {[$m isBlock]} {
    set it [$inst findITerm clk]
  } else { continue }
  if {$it eq "NULL"} continue
  set pin [get_pins "[$inst getName]/[[$it getMTerm] getName]"]
  set a [get_property $pin arrival_max_rise]
  set g [gate_of $it]
  lassign [$inst getLocation] x y
  set kind reg
  if {[string match ICG* $mn]} {set kind icg}
  if {[$m isBlock]} {set kind macro}
  puts $out "$kind [$inst getName] $g $a [expr {$x/1000.0}] [expr {$y/1000.0}]"
}
close $out
