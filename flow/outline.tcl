# CELL AND MACRO AREA
set block [ord::get_db_block]
set db [ord::get_db]
set macro_area 0.0
set cell_area 0.0
set macro_width 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    set macro_width [expr {max($macro_width, [$master getWidth] / 1000.0)}]
    set macro_height [expr {max($macro_height, [$master getHeight] / 1000.0)}]
    continue
  }
  if {![$master isCore]} {
    continue
  }

  # Each flop is counted at the size of its scan twin, which replaces it after the floorplan.
  set scan_twin [$db findMaster [regsub {^sg13g2_df} [$master getName] {sg13g2_sdf}]]
  if {$scan_twin ne "NULL" && $scan_twin ne $master} {
    set area [expr {[$scan_twin getWidth] * [$scan_twin getHeight] / 1e6}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# The routed design's own figure stands in once a run has reached routing,
# because the tree, the post-tree repair and the antenna diodes add some 6%
# to the placed cells. Before that the netlist's figure is the best guess.
if {[info exists ::env(ROUTED_CELL_AREA)] && $::env(ROUTED_CELL_AREA) > 0} {
  puts "Outline from the routed cell area $::env(ROUTED_CELL_AREA) um2 (netlist with scan [format %.0f $cell_area] um2)"
  set cell_area $::env(ROUTED_CELL_AREA)
} else {
  puts "Outline from the netlist cell area with scan flops, [format %.0f $cell_area] um2"
}

# CORE
set site_width 0.48
set row_height 3.78
set side [expr {sqrt(($cell_area + $macro_area) / $::env(CORE_UTIL_TARGET))}]
set core_width [expr {round($side / $site_width) * $site_width}]
set core_height [expr {round($side / $row_height) * $row_height}]

set spine [expr {$core_width - 2 * $macro_width}]
set channel [expr {($core_height - 4 * $macro_height) / 2}]
if {$spine < $::env(SPINE_MIN_WIDTH) || $channel < $::env(CHANNEL_MIN_HEIGHT)} {
  utl::error FLW 901 "Core of [format %.1f $core_width] um leaves a spine of [format %.1f $spine] um and channels of [format %.1f $channel] um."
}

# DIE
# The pad ring stands behind the seal ring and bond pads, and the core ring
# sits in the gap between the pads and the core. The core's corner goes on a
# common multiple of the site width and the row height (30.24 um).
set ring_offset [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH) + $::env(CORE_TO_PAD_GAP)}]
set ring_offset [expr {ceil($ring_offset / 30.24) * 30.24}]
set die_side [expr {ceil([tcl::mathfunc::max $core_width $core_height] + 2 * $ring_offset)}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_side $die_side]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $ring_offset $ring_offset \
  [expr {$ring_offset + $core_width}] [expr {$ring_offset + $core_height}]]

puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.0f um, spine %.1f um, channels %.1f um" \
  $cell_area $macro_area $core_width $core_height $die_side $spine $channel]
