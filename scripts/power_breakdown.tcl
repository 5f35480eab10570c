source [file join [file dirname [info script]] read_layout.tcl]

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

# DESIGN TOTAL
set out [open $::env(CHECK_OUT) w]
puts $out "parasitics $parasitics"
close $out
report_power -digits 6 >> $::env(CHECK_OUT)
report_activity_annotation >> $::env(CHECK_OUT)

# POWER OF EACH INSTANCE
# Watts of internal, switching and leakage power, with the switching power
# of each net charged to its driver. The pins of flops and latches get their
# activity as transitions per second.
set scene [sta::cmd_scene]
set out [open $::env(POWER_INSTANCES) w]
set pins_out [open $::env(POWER_ACTIVITY) w]
foreach inst [get_cells *] {
  set cell [get_lib_cells -quiet -of_objects $inst]
  if {$cell eq "" || $cell eq "NULL"} {
    continue
  }
  set name [get_full_name $inst]
  set master [get_name $cell]
  lassign [sta::instance_power $inst $scene] internal switching leakage
  puts $out [format "%s %s %.6e %.6e %.6e" $name $master $internal $switching $leakage]
  if {[regexp {^sg13g2_(s?df|dl[hl])} $master]} {
    foreach pin [get_pins -of_objects $inst] {
      puts $pins_out [format "%s %s %s" $name [get_property $pin lib_pin_name] [lindex [get_property $pin activity] 0]]
    }
  }
}
close $out
close $pins_out
