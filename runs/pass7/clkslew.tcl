# Run pass7: count of register clock pins by clock slew at the slow corner (ps)
# count register clock-pin slews (slow corner, placement estimate)
proc clk_slew_report {label} {
  set hist [dict create]
  set over45 0; set over60 0; set worst 0; set worstpin ""
  set mods [dict create]
  foreach pin [all_registers -clock_pins] {
    set s 0
    foreach rf {rise fall} {
      set v [get_property $pin slew_max_$rf]
      if {$v ne "" && $v > $s} {set s $v}
    }
    if {$s > 45} {incr over45}
    if {$s > 60} {incr over60; set m [lindex [split [get_full_name $pin] .] 0]; dict incr mods $m}
    if {$s > $worst} {set worst $s; set worstpin [get_full_name $pin]}
  }
  puts "CLKSLEW $label: >45ps $over45, >60ps $over60, worst $worst at $worstpin; by unit $mods"
}
