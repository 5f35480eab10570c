source [file join [file dirname [info script]] read_layout.tcl]

# ACTIVITY AND POWER
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
set out [open $::env(CHECK_OUT) w]
puts $out "parasitics $parasitics"
close $out
report_power -digits 6 >> $::env(CHECK_OUT)
report_activity_annotation >> $::env(CHECK_OUT)
