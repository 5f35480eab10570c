# PLACEMENT REGIONS
# Sourced by floorplan.tcl once the macros stand. The logic follows the data
# flow: each bank's read, merge and patch logic in the channel in front of
# its macro's pins, the lanes, the scheduler and the neuron state in the
# spine between the banks they read, the event FIFOs at the west and east
# ends of the north channel by their pads, and the register file and the
# SPI slave at the top of the spine by their pads.
#
# The regions shape the global placement alone. Every cell of a unit stays
# inside its region's boxes there, and region_release.tcl removes them
# before any tree cell, repair buffer or spare group is made, so that none
# of those is pushed out of a region later. Each region gives its unit at
# least the room it needs at REGION_DENSITY with its share of those cells
# (REGION_SHARE), and more where the floorplan has it, so that the placer
# shapes each unit.

# UNITS
# Registers keep their unit's name. The flat logic takes the unit that most
# of its neighbours have, over nets of up to 24 pins, pass by pass until
# nothing changes. Logic that no unit claims, or that two claim equally,
# goes with the centre, between the units.
proc region_unit {name} {
  regsub -all {\\} $name {} name
  if {[regexp {^u_core\.u_bank_((row|col)[0-3])\.} $name -> bank]} {
    return $bank
  }
  foreach {pattern unit} {
    {^u_core\.g_lane\[} centre
    {^u_core\.u_scheduler\.} centre
    {^u_core\.u_neuron_state\.} centre
    {^u_core\.u_event_in\.} event_in
    {^u_core\.u_event_out\.} event_out
    {^u_core\.u_(reg_file|spi_slave)\.} registers
  } {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return ""
}

proc region_labels {block} {
  set labels [dict create]
  set open {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set unit [region_unit [$inst getName]]
    if {$unit ne ""} {
      dict set labels [$inst getName] $unit
    } else {
      lappend open [$inst getName]
    }
  }

  # Neighbours
  array set neighbours {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength $iterms] > 24} {
      continue
    }
    set names {}
    foreach iterm $iterms {
      if {[[[$iterm getInst] getMaster] getType] eq "CORE"} {
        lappend names [[$iterm getInst] getName]
      }
    }
    foreach a $names {
      foreach b $names {
        if {$a ne $b} {
          lappend neighbours($a) $b
        }
      }
    }
  }

  # Passes
  for {set pass 1} {$pass <= 20} {incr pass} {
    set changes [dict create]
    foreach name $open {
      if {![info exists neighbours($name)]} {
        continue
      }
      set counts [dict create]
      foreach other $neighbours($name) {
        if {[dict exists $labels $other] && [dict get $labels $other] ne ""} {
          dict incr counts [dict get $labels $other]
        }
      }
      set best ""
      set most 0
      set second 0
      dict for {unit count} $counts {
        if {$count > $most} {
          set second $most
          set best $unit
          set most $count
        } elseif {$count > $second} {
          set second $count
        }
      }
      if {$most == $second} {
        set best ""
      }
      if {$best ne "" && (![dict exists $labels $name] || [dict get $labels $name] ne $best)} {
        dict set changes $name $best
      } elseif {$best eq "" && [dict exists $labels $name]} {
        dict set changes $name ""
      }
    }
    if {[dict size $changes] == 0} {
      break
    }
    set labels [dict merge $labels $changes]
  }
  set labels [dict filter $labels value ?*]

  # Drivers of wide nets
  # Logic left open, such as the decoders that drive a bank's wide enable
  # nets, takes the unit that holds over half of its pins' neighbours over
  # nets of any size, each neighbour counted by the share of its net.
  set claimed 0
  foreach name $open {
    if {[dict exists $labels $name]} {
      continue
    }
    set weights [dict create]
    set total 0.0
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set others [$net getITerms]
      set share [expr {1.0 / max(1, [llength $others] - 1)}]
      foreach other $others {
        set other_name [[$other getInst] getName]
        if {$other_name ne $name && [dict exists $labels $other_name]} {
          dict set weights [dict get $labels $other_name] \
            [expr {([dict exists $weights [dict get $labels $other_name]] ? [dict get $weights [dict get $labels $other_name]] : 0.0) + $share}]
          set total [expr {$total + $share}]
        }
      }
    }
    dict for {unit weight} $weights {
      if {$weight > 0.5 * $total} {
        dict set labels $name $unit
        incr claimed
      }
    }
  }
  puts "Regions: units found in $pass passes, [dict size $labels] cells claimed, $claimed of them by their wide nets"
  return $labels
}

set region_labels [region_labels $block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![dict exists $region_labels [$inst getName]]} {
    dict set region_labels [$inst getName] centre
  }
}
set region_area [dict create]
set region_cells [dict create]
# Flops are counted at the area of the scan twins that replace them
set region_db [ord::get_db]
dict for {name unit} $region_labels {
  set master [[$block findInst $name] getMaster]
  if {[regexp {^sg13g2_dfrbpq?_[12]$} [$master getName]]} {
    set master [$region_db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  }
  dict set region_area $unit [expr {[expr {[dict exists $region_area $unit] ? [dict get $region_area $unit] : 0.0}] + double([$master getWidth]) * [$master getHeight]}]
  dict lappend region_cells $unit $name
}

# Room that a unit needs at REGION_DENSITY, with its share of tree, repair
# and spare cells, in DBU squared
set region_density $::env(REGION_DENSITY)
set region_share $::env(REGION_SHARE)
proc region_room {unit} {
  upvar region_area region_area region_density density region_share share
  return [expr {[dict get $region_area $unit] * $share / $density}]
}
proc region_um {value} {
  upvar dbu dbu
  return [expr {round($value * $dbu)}]
}

# GEOMETRY
# Each bank's region reaches REGION_BANK_DEPTH from its macro's pin edge
# into the channel, over the REGION_BANK_WIDTH of the macro nearest the
# spine, with a strip along the rest of the pin edge for the capture
# registers. At the west and east ends of the north channel a column of
# REGION_FIFO_WIDTH holds an event FIFO.
set bank_depth [region_um $::env(REGION_BANK_DEPTH)]
set bank_width [region_um $::env(REGION_BANK_WIDTH)]
set wing [region_um $::env(REGION_CENTRE_WING)]
set fifo_width [region_um $::env(REGION_FIFO_WIDTH)]
set pin_strip [region_um $::env(REGION_PIN_STRIP)]
set spine_lx [expr {[[[dict get $macros row0] getBBox] xMax] + $keepout}]
set spine_ux [expr {[[[dict get $macros row1] getBBox] xMin] - $keepout}]
set region_boxes [dict create]

# BANKS
dict for {bank inst} $macros {
  set box [$inst getBBox]
  set lx [$box xMin]
  set ux [$box xMax]
  if {[$inst getOrient] eq "R0"} {
    set edge [expr {[$box yMin] - $keepout}]
    set far [expr {$edge - $bank_depth}]
    set strip [expr {$edge - $pin_strip}]
  } else {
    set edge [expr {[$box yMax] + $keepout}]
    set far [expr {$edge + $bank_depth}]
    set strip [expr {$edge + $pin_strip}]
  }
  set boxes {}
  if {$bank in {row0 col0 row1 col1}} {
    # North channel: the FIFO column at the outer end
    if {$lx == $core_lx} {
      lappend boxes [list $lx [expr {min($edge, $strip)}] [expr {$lx + $fifo_width}] [expr {max($edge, $strip)}]]
      set lx [expr {$lx + $fifo_width}]
    } else {
      lappend boxes [list [expr {$ux - $fifo_width}] [expr {min($edge, $strip)}] $ux [expr {max($edge, $strip)}]]
      set ux [expr {$ux - $fifo_width}]
    }
  }
  # The bank's logic on the spine's side of its macro, and its capture
  # registers along the whole pin edge
  if {[$box xMin] == $core_lx} {
    set inner_lx [expr {max($lx, $ux - $bank_width)}]
    set inner_ux $ux
    if {$inner_lx > $lx} {
      lappend boxes [list $lx [expr {min($edge, $strip)}] $inner_lx [expr {max($edge, $strip)}]]
    }
  } else {
    set inner_lx $lx
    set inner_ux [expr {min($ux, $lx + $bank_width)}]
    if {$inner_ux < $ux} {
      lappend boxes [list $inner_ux [expr {min($edge, $strip)}] $ux [expr {max($edge, $strip)}]]
    }
  }
  lappend boxes [list $inner_lx [expr {min($edge, $far)}] $inner_ux [expr {max($edge, $far)}]]
  dict set region_boxes $bank $boxes
}

# EVENT FIFOS
# Between the pin strips of the two banks at each end of the north channel
set north_ly [expr {[[[dict get $macros col0] getBBox] yMax] + $keepout + $pin_strip}]
set north_uy [expr {[[[dict get $macros row0] getBBox] yMin] - $keepout - $pin_strip}]
dict set region_boxes event_in [list [list $core_lx $north_ly [expr {$core_lx + $fifo_width}] $north_uy]]
dict set region_boxes event_out [list [list [expr {$core_ux - $fifo_width}] $north_ly $core_ux $north_uy]]

# CENTRE
# The spine above and below the neck and its mouths and between the macros
# of row D, and strips of REGION_CENTRE_WING on either side of the spine
# where the banks' regions leave the middle of a channel free
set registers_height [region_um $::env(REGION_REGISTERS_HEIGHT)]
set boxes {}
foreach {upper lower} {row0 col0 col2 row2} {
  set ly [lindex [lindex [dict get $region_boxes $lower] end] 3]
  set uy [lindex [lindex [dict get $region_boxes $upper] end] 1]
  if {$wing > 0 && $uy > $ly} {
    lappend boxes [list [expr {$spine_lx - $wing}] $ly $spine_lx $uy] [list $spine_ux $ly [expr {$spine_ux + $wing}] $uy]
  }
}
set row_a [expr {[[[dict get $macros row0] getBBox] yMin]}]
set row_d [expr {[[[dict get $macros row2] getBBox] yMax]}]
lappend boxes \
  [list $spine_lx [expr {$neck_uy + $keepout + $mouth}] $spine_ux [expr {$core_uy - $registers_height}]] \
  [list $spine_lx $core_ly $spine_ux [expr {$neck_ly - $keepout - $mouth}]]
dict set region_boxes centre $boxes

# REGISTER FILE AND SPI SLAVE
# The top of the spine, by the clock, reset and SPI pads
dict set region_boxes registers [list [list $spine_lx [expr {$core_uy - $registers_height}] $spine_ux $core_uy]]

# REGIONS
dict for {unit boxes} $region_boxes {
  set region [odb::dbRegion_create $block "region_$unit"]
  $region setRegionType INCLUSIVE
  set room 0.0
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
    lassign $box lx ly ux uy
    set room [expr {$room + double($ux - $lx) * ($uy - $ly)}]
  }
  foreach name [dict get $region_cells $unit] {
    $region addInst [$block findInst $name]
  }
  if {[region_room $unit] > $room} {
    utl::error FLW 960 "Region $unit has [format %.0f [expr {$room / $dbu / $dbu}]] um2, its unit needs [format %.0f [expr {[region_room $unit] / $dbu / $dbu}]]."
  }
  puts [format "Region %-9s %5d cells, %8.0f um2 of cells in %8.0f um2 (%.2f), boxes %s" $unit \
    [llength [dict get $region_cells $unit]] [expr {[dict get $region_area $unit] / $dbu / $dbu}] [expr {$room / $dbu / $dbu}] \
    [expr {[dict get $region_area $unit] / $room}] \
    [join [lmap box $boxes {format "(%s)" [join [lmap value $box {format %.0f [expr {$value / double($dbu)}]}] " "]}] " "]]
}
