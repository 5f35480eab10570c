source [file join [file dirname [info script]] read_layout.tcl]

# CLOCK NETWORK PINS
# Every pin on a net of the clock network: pad outputs, buffers, gates, muxes
# and register clock pins. The slowest edge at this corner is written per
# pin. Nets of a chip port are left out, because they carry the board's edge
# into the pad and no part of the tree.
set out [open $::env(CHECK_OUT) w]
puts $out "# parasitics $parasitics"
set count 0
foreach net [sta::find_all_clk_nets] {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    set slews {}
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {[string is double -strict $value]} {
        lappend slews $value
      }
    }
    if {[llength $slews] == 0} {
      continue
    }
    set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
    puts $out "[get_full_name $pin] [tcl::mathfunc::max {*}$slews] [join $clocks ,]"
    incr count
  }
}
close $out
puts "clock slew: $count pins written to $::env(CHECK_OUT)"
