set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# GROUP CONTENT
# Inputs are tied low, at most eight to a tie cell. The gates are
# dont_touch. The flop is left free, because the clock tree builder stops at a
# dont_touch flop.
set spare_cells {
  sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1
  sg13g2_a21oi_1 sg13g2_mux2_1 sg13g2_buf_4 sg13g2_dfrbpq_1
}

# FREE AREA
set core [$block getCoreArea]
set keepout [expr {round($::env(MACRO_KEEPOUT) * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
      [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
  }
}
proc is_free {x y blocked} {
  foreach box $blocked {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 0
    }
  }
  return 1
}

# GROUP SITES
# A grid at SPARE_PITCH over the free area, then one more group beside any
# flop that the grid leaves further away than SPARE_REACH (Manhattan).
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
set sites {}
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    if {[is_free $x $y $blocked]} {
      lappend sites [list $x $y]
    }
  }
}
set grid_sites [llength $sites]

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [[$inst getMaster] isCore]} {
    lappend flops $inst
  }
}
set worst 0
foreach inst $flops {
  lassign [$inst getLocation] fx fy
  set nearest -1
  foreach site $sites {
    lassign $site sx sy
    set distance [expr {abs($sx - $fx) + abs($sy - $fy)}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest < 0 || $nearest > $reach} {
    lappend sites [list $fx $fy]
    set nearest 0
  }
  set worst [expr {max($worst, $nearest)}]
}

# GROUPS
set group 0
foreach site $sites {
  lassign $site x y
  set tie ""
  set tied 0
  set frozen {}
  foreach cell_name $spare_cells {
    set master [$db findMaster $cell_name]
    set inst [odb::dbInst_create $block $master "spare_${group}_[incr index($group)]_[string range $cell_name 7 end]"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$tie eq "" || $tied == 8} {
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "spare_${group}_tie[incr ties($group)]"]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        set tie_net [odb::dbNet_create $block "[$tie getName]_lo"]
        [$tie findITerm L_LO] connect $tie_net
        lappend frozen $tie $tie_net
        set tied 0
      }
      $iterm connect $tie_net
      incr tied
    }
    if {![$master isSequential]} {
      lappend frozen $inst
    }
  }
  foreach object $frozen {
    $object setDoNotTouch 1
  }
  incr group
}

puts [format "Spare cells: %d groups (%d on the grid), farthest flop %.1f um (Manhattan) at global placement" \
  $group $grid_sites [expr {$worst / double($dbu)}]]
