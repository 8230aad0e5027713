# Run pass8: threshold voltage swap and setup repair on the placed base
# Reads the placed database, runs the Tcl in REPAIR (which may call rep LABEL between steps) and
# counts failing endpoints and cells by threshold voltage at the slow corner, ideal clocks.
# Environment as for the flow stages (USR_ROOT, USR_REV, USR_BUILD, PLATFORM_DIR, USR_VT), plus
# REPAIR, LABEL and OUT (report prefix); SAVE writes the database.
source $::env(USR_ROOT)/flow/setup.tcl
read_stage placed
set block [ord::get_db_block]
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4_ASAP7*}]
estimate_parasitics -placement
proc rep {label} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set n 0; set sl 0; set l 0; set r 0
  foreach inst [[ord::get_db_block] getInsts] {
    set m [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $m]} continue
    incr n
    if {[string match *_75t_SL $m]} {incr sl} elseif {[string match *_75t_L $m]} {incr l} else {incr r}
  }
  set fail [llength [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
  puts [format "EXP %-20s WNS %.1f ps TNS %.1f ns failing %d cells %d L %d R %d SL %d (%.1f%%) t=%d s" $label $wns [expr {$tns/1000.0}] $fail $n $l $r $sl [expr {100.0*$sl/$n}] [expr {[clock seconds]-$::t0}]]
}
set ::t0 [clock seconds]
rep start
eval $::env(REPAIR)
rep [expr {[info exists ::env(LABEL)] ? $::env(LABEL) : "repaired"}]
report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout cap slew} > $::env(OUT).rpt
if {[info exists ::env(SAVE)]} { write_db $::env(SAVE) }
