# Run pass7: clock-pin and data-pin slews of a routed revision on its extracted parasitics
# ROUTED is the build folder (final.odb, final_slow.spef, final_fast.spef); CORNER is slow or fast.
# Counts register clock pins over 60 ps (the sign-off's clock slew limit is 60 ps at TT, so the
# slow corner reads high) and pins over the Liberty slew limits, with the scan controls free.
source $::env(USR_ROOT)/flow/setup.tcl
source [file dirname [info script]]/clkslew.tcl
set corner $::env(CORNER)
read_views $corner
read_db $::env(ROUTED)/final.odb
set_parasitics_defaults
read_spef $::env(ROUTED)/final_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(USR_ROOT)/constraints/usr_func.sdc
clk_slew_report "$corner extracted"
unset_case_analysis [get_ports {scan_en scan_mode}]
set report [file join [file dirname $::env(ROUTED)] slew_$corner.rpt]
report_check_types -max_slew -violators > $report
set file [open $report]
array set over {}
foreach line [split [read $file] \n] {
    if {[string match "*VIOLATED*" $line]} {
        set over([lindex $line 0]) 1
    }
}
close $file
puts "SLEW $corner extracted: [array size over] pins over the slew limit ($report)"
