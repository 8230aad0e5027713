# USR power grid

source [file dirname [info script]]/setup.tcl
read_stage scan

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# M8 and M9 carry the block's supply pins. M6 and M8 both run east and west, so sparse M7 straps
# join them. M8 and M9 carry no signals, so they are laid at 10.8 um, which also puts an M8 pair
# within 8 um of the north edge. V6 arrays at the default pitch break the V6 spacing rule, and V8 arrays break the
# wire rules, so both connections get an explicit cut pitch.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Strengthen the output FIFO grid
# The FIFO macros draw the densest current in the block, and the core's M7 straps lie up to 8 um
# away over narrow M6 straps. Dense M5 over each macro and one M7 pair above it shorten both
# paths. The M5 straps stay inside the macro's halo, so the channels keep their tracks.
define_pdn_grid -name fifo -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid fifo -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid fifo -layer M7 -width 0.544 -spacing 0.544 -pitch 10.0 -offset 3.5
add_pdn_connect -grid fifo -layers {M4 M5}
add_pdn_connect -grid fifo -layers {M5 M6}
add_pdn_connect -grid fifo -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid fifo -layers {M7 M8}

# Join the macros
# Their supply rails are M4 stripes under the core grid's M5 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Check the supplies
# Each net takes about 80 s. CI turns the check off here, because its own checks after global
# placement run it on the same grid and its fixed cells, beside the early sign-off.
if {![info exists ::env(USR_PDN_CHECK)] || $::env(USR_PDN_CHECK)} {
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

stage_done pdn
