set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TOOL SETTINGS
# Settings that only the place-and-route tool knows come from its make
# include, and the database keeps them for the later steps.
if {[env_var_exists_and_non_empty TOOL_SETTINGS]} {
  eval $::env(TOOL_SETTINGS)
}

# PAD SUPPLIES
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# PAD ROWS
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE)}]

# PADS BY SIDE
# The side is the letter after u_pad_. Clock pads go to the middle of their
# side, at the end of the spine, and the other signal pads keep their names'
# order around them. The supply pads are spread evenly between them, so that
# no supply pad abuts another pad and each gap takes an I/O filler.
set clock_pads {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    foreach iterm [[[$block findBTerm [get_name $source]] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "pad"} {
        lappend clock_pads [[$iterm getInst] getName]
      }
    }
  }
}
puts "Clock pads: [lsort $clock_pads]"

set pad_rows {n IO_NORTH e IO_EAST s IO_SOUTH w IO_WEST}
foreach {side row} $pad_rows {
  set signal_pads {}
  set supply_pads {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]] || ![regexp "^u_pad_${side}_" $name]} {
      continue
    }
    if {[regexp {^sg13g2_IOPad(IO)?V(dd|ss)$} [[$inst getMaster] getName]]} {
      lappend supply_pads $name
    } else {
      lappend signal_pads $name
    }
  }
  set side_clocks [lsort -dictionary [lmap name $signal_pads {expr {$name in $clock_pads ? $name : [continue]}}]]
  set others [lsort -dictionary [lmap name $signal_pads {expr {$name in $clock_pads ? [continue] : $name}}]]
  set half [expr {[llength $others] / 2}]
  set signal_pads [concat [lrange $others 0 [expr {$half - 1}]] $side_clocks [lrange $others $half end]]
  set supply_pads [lsort -dictionary $supply_pads]

  set order {}
  set supply_count [llength $supply_pads]
  set next_supply 0
  for {set i 0} {$i < [llength $signal_pads]} {incr i} {
    while {$next_supply < $supply_count &&
           $i >= ($next_supply + 1) * [llength $signal_pads] / ($supply_count + 1)} {
      lappend order [lindex $supply_pads $next_supply]
      incr next_supply
    }
    lappend order [lindex $signal_pads $i]
  }
  lappend order {*}[lrange $supply_pads $next_supply end]

  puts "$row: [llength $order] pads"
  place_pads -row $row {*}$order
}

# CORNERS AND FILLERS
place_corners sg13g2_Corner
set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# BOND PADS
place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_* -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]
remove_io_rows

# PORT PINS
# Pins lie on the bond pads, where the bond wires land, and on the top signal
# layer, since no signal lies above it. A signal port has one bond pad and
# one pin, as the router's checker wants. A supply port gets a pin on every
# bond pad of its net, because each core supply pad is a feed point of the
# grid. With one pin the whole core current would enter at one pad and run
# along the pad ring.
set pin_layer [[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)]
foreach bterm [$block getBTerms] {
  set bonds {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::env(IO_BONDPAD_NAME)} {
      lappend bonds $iterm
    }
  }
  if {$bonds eq ""} {
    continue
  }
  if {[llength $bonds] > 1 && [$bterm getSigType] ni {POWER GROUND}} {
    utl::error FLW 903 "Signal port [$bterm getName] has [llength $bonds] bond pads."
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach bond $bonds {
    set bpin [odb::dbBPin_create $bterm]
    set box [$bond getBBox]
    odb::dbBox_create $bpin $pin_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $bpin setPlacementStatus FIRM
  }
}
set supply_pins [lmap name {VDD VSS} {expr {[llength [[$block findBTerm $name] getBPins]]}}]
puts "Supply pins: VDD [lindex $supply_pins 0], VSS [lindex $supply_pins 1]"

# MACROS
# Four rows of two strips, all upright. Row A and row D stand at the core's
# north and south edges, B and C one placement row apart in the middle, and
# the pin edge of each faces one of the two channels: N keeps the pins at the
# bottom, MX (FS) turns them to the top.
set macro_rows {
  row0 west A R0
  row1 east A R0
  col0 west B MX
  col1 east B MX
  col2 west C R0
  col3 east C R0
  row2 west D MX
  row3 east D MX
}

set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]

# Banks are found by master and named by their wrapper: u_bank_row0 to
# u_bank_col3, or g_bank[0] to g_bank[7] with the row view in 0 to 3.
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BANK_MACRO)} {
    continue
  }
  if {[regexp {u_bank_((row|col)[0-3])} [$inst getName] -> bank]} {
    dict set macros $bank $inst
  } elseif {[regexp {g_bank\\?\[([0-7])\\?\]} [$inst getName] -> index]} {
    dict set macros [expr {$index < 4 ? "row$index" : "col[expr {$index - 4}]"}] $inst
  }
}
if {[dict size $macros] != 8} {
  utl::error FLW 902 "Found [dict size $macros] bank macros, expected 8."
}

set macro_master [[dict get $macros row0] getMaster]
set macro_width [$macro_master getWidth]
set macro_height [$macro_master getHeight]
set channel [expr {($core_uy - $core_ly - 4 * $macro_height) / 2}]

set row_y [dict create \
  A [expr {$core_ly + ($core_uy - $core_ly - $macro_height) / $row_height * $row_height}] \
  C [expr {$core_ly + ($macro_height + $channel) / $row_height * $row_height}] \
  D $core_ly]
# The macros' NWell reaches their top edge, and the kit's deck wants 1.8 um
# of PWell between NWells of different nets, so B stands one row above C.
dict set row_y B [expr {[dict get $row_y C] + $macro_height + $row_height}]
set column_x [dict create \
  west $core_lx \
  east [expr {$core_lx + ($core_ux - $core_lx - $macro_width) / $site_width * $site_width}]]

foreach {bank column row orientation} $macro_rows {
  set inst [dict get $macros $bank]
  $inst setOrient $orientation
  $inst setLocation [dict get $column_x $column] [dict get $row_y $row]
  $inst setPlacementStatus FIRM
  puts [format "%-34s %s %-4s at %.2f %.2f" [$inst getName] $row $orientation \
    [expr {[dict get $column_x $column] / double($dbu)}] [expr {[dict get $row_y $row] / double($dbu)}]]
}

# KEEP-OUTS
# A hard placement blockage around every macro keeps the rows in front of the
# pins free for the pin wiring.
set keepout [expr {round($::env(MACRO_KEEPOUT) * $dbu)}]
dict for {bank inst} $macros {
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create $block \
    [expr {max($core_lx, [$box xMin] - $keepout)}] [expr {max($core_ly, [$box yMin] - $keepout)}] \
    [expr {min($core_ux, [$box xMax] + $keepout)}] [expr {min($core_uy, [$box yMax] + $keepout)}]]
}

# SPINE NECK
# Rows B and C stand a row apart, so every wire between the two channels
# passes through the spine between them. The neck is kept free of logic, and
# so are its two mouths, where those wires turn into the channels. Soft
# blockages still take the repair buffers.
set mouth [expr {round($::env(NECK_MOUTH_DEPTH) * $dbu)}]
set neck_lx [expr {[[[dict get $macros col2] getBBox] xMax] + $keepout}]
set neck_ux [expr {[[[dict get $macros col3] getBBox] xMin] - $keepout}]
set neck_ly [[[dict get $macros col2] getBBox] yMin]
set neck_uy [[[dict get $macros col0] getBBox] yMax]
set neck_areas [list \
  [list $neck_lx $neck_ly $neck_ux $neck_uy] \
  [list [expr {$neck_lx - $mouth}] [expr {$neck_uy + $keepout}] [expr {$neck_ux + $mouth}] [expr {$neck_uy + $keepout + $mouth}]] \
  [list [expr {$neck_lx - $mouth}] [expr {$neck_ly - $keepout - $mouth}] [expr {$neck_ux + $mouth}] [expr {$neck_ly - $keepout}]]]
foreach area $neck_areas {
  create_blockage -region [lmap value $area {expr {$value / double($dbu)}}] -soft
}
puts [format "Spine neck %.1f to %.1f um across, %.1f to %.1f um up, mouths %.1f um deep" \
  [expr {$neck_lx / double($dbu)}] [expr {$neck_ux / double($dbu)}] \
  [expr {$neck_ly / double($dbu)}] [expr {$neck_uy / double($dbu)}] $::env(NECK_MOUTH_DEPTH)]

source [file join [file dirname [info script]] regions.tcl]
