# The rules are nominal, so each corner scales the capacitance by its own
# spread. The pads' own nets are left out: they have no routed wire, and the
# extractor charges each with the whole metal stack of its bond pad.
proc corner_spef {source target scale} {
  set in [open $source]
  set out [open $target w]
  set net {}
  while {[gets $in line] >= 0} {
    if {[string match {[*]D_NET *} $line]} {
      set net [list $line]
    } elseif {[llength $net] > 0} {
      lappend net $line
      if {$line eq "*END"} {
        if {![string match "*bondpad*" $net]} {
          puts $out [join $net \n]
        }
        set net {}
      }
    } elseif {[string match {[*]C_UNIT *} $line]} {
      puts $out "*C_UNIT $scale PF"
    } else {
      puts $out $line
    }
  }
  close $in
  close $out
}
