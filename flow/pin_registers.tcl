set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout [expr {round($::env(MACRO_KEEPOUT) * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]

# CAPTURE REGISTERS AT THE PINS
# A macro read leaves under a nanosecond for the wire into the capture
# register, so each register that a macro output drives directly is moved in
# front of that pin, just past the keep-out. Detailed placement spreads them
# along the pin edge.
set moved 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $::env(BANK_MACRO)} {
    continue
  }
  set box [$macro getBBox]
  if {[$macro getOrient] eq "R0"} {
    set y [expr {[$box yMin] - $keepout - 2 * $row_height}]
  } else {
    set y [expr {[$box yMax] + $keepout + $row_height}]
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    foreach load [$net getITerms] {
      set register [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [[$register getMaster] isSequential]} {
        $register setLocation [expr {$pin_x - [[$register getMaster] getWidth] / 2}] $y
        incr moved
      }
    }
  }
}
puts "Pin registers: $moved capture registers moved to their macro pins"
