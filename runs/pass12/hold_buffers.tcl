# Run pass12: hold repair with plain buffers on the base's tree stage
# Reads cts.odb as the tree stage leaves it (clock wires estimated on M5), bars the kit's delay
# cells as the flow does outside its first hold pass, and repairs hold in both modes. Run from
# the build folder's revision with the flow's environment (USR_ROOT, USR_REV, USR_BUILD,
# PLATFORM_DIR, USR_VT), e.g. openroad -exit -no_init -threads 2 runs/pass12/hold_buffers.tcl.

source $::env(USR_ROOT)/flow/setup.tcl
read_views
read_db $build/cts.odb
set_parasitics_defaults
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(USR_ROOT)/constraints/usr_func.sdc
estimate_parasitics -placement
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4_ASAP7*}]
puts "USR exp: before hold WNS [sta::time_sta_ui [sta::worst_slack_cmd min]] setup WNS [sta::time_sta_ui [sta::worst_slack_cmd max]]"
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -format end
repair_timing -hold -hold_margin 0 -verbose
puts "USR exp: after func hold WNS [sta::time_sta_ui [sta::worst_slack_cmd min]] setup WNS [sta::time_sta_ui [sta::worst_slack_cmd max]]"
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin 0 -verbose
set_case_analysis 0 [get_ports {scan_en scan_mode}]
puts "USR exp: after shift hold WNS [sta::time_sta_ui [sta::worst_slack_cmd min]] setup WNS [sta::time_sta_ui [sta::worst_slack_cmd max]]"
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -format end
