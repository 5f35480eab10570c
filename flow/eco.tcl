source $::env(SCRIPTS_DIR)/util.tcl

# LIBRARIES
# Read without corners, since each timing scene below names its own.
foreach {corner spef} $::env(ECO_SPEF) {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $file
  }
}
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]

# ROUTED TIMING
# Every mode of the sign-off at the slow and the fast corner, each mode with
# its own constraints, on extracted wires.
set ::clock_tree_built 1
foreach {corner spef} $::env(ECO_SPEF) {
  read_spef -name $corner $spef
}
foreach {mode sdc} $::env(ECO_SDC) {
  read_sdc -mode $mode $sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
  foreach {corner spef} $::env(ECO_SPEF) {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES) -spef $corner
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl

# MISSES
# Slew, load and fanout count on every pin but those of the pads and bond
# pads, which carry the board load, above the pads' own limits but inside
# their tables.
proc electrical_misses {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set misses {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
      if {[$master isPad] || [$master isCover]} {
        continue
      }
    }
    lappend misses $name
  }
  return [lsort -unique $misses]
}

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set electrical [electrical_misses]
puts [format "ECO: setup %.3f ns (margin %s), hold %.3f ns (margin %s), %d slew, load or fanout misses" \
  [expr {$setup * 1e9}] $::env(ECO_SETUP_MARGIN) [expr {$hold * 1e9}] $::env(ECO_HOLD_MARGIN) [llength $electrical]]
set repair_setup [expr {$setup * 1e9 < $::env(ECO_SETUP_MARGIN)}]
set repair_hold [expr {$hold * 1e9 < $::env(ECO_HOLD_MARGIN)}]
if {!$repair_setup && !$repair_hold && [llength $electrical] == 0} {
  puts "ECO: nothing to repair, the routed database passes unchanged"
  file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(ECO_OUTPUT)
  exit
}
foreach name [lrange $electrical 0 19] {
  puts "ECO: electrical miss at $name"
}

# CELLS AND NETS BEFORE
proc pin_names {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [pin_names $net]
  }
}

# REPAIR
# The decap and fill come out so that new and larger cells find room. The
# port nets, from each pad to its bond pad, carry the board load and keep
# their wires.
remove_fillers
source [file join [file dirname [info script]] routing_layers.tcl]
global_route -start_incremental
foreach bterm [$block getBTerms] {
  if {![[$bterm getNet] isSpecial]} {
    set_dont_touch [get_nets [[$bterm getNet] getName]]
  }
}
if {[llength $electrical] > 0} {
  repair_design -verbose
}
if {$repair_setup} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose {*}[env_var_or_empty TOOL_ECO_REPAIR_ARGS]
}
if {$repair_hold} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose {*}[env_var_or_empty TOOL_ECO_REPAIR_ARGS] \
    {*}[env_var_or_empty TOOL_ECO_HOLD_ARGS]
}

# LEGAL PLACEMENT
# Cells that the repair left alone are locked, so that only new and resized
# ones move.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $name
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "ECO: [llength $changed] cells added, resized or moved"

# NETS TO ROUTE AGAIN
# Every net whose pins changed, or whose cells changed or moved, loses its
# wires and is routed anew.
set moved [dict create]
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne $now} {
    dict set moved [$inst getName] 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [pin_names $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $moved [[$iterm getInst] getName]]} {
      set touched 1
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: $rerouted nets lose their wires"

# ROUTING
# Decap goes back into the free rows before detailed routing, as in the
# flow, and antennas are repaired on the new wires.
source [file join [file dirname [info script]] decap.tcl]
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
set diode ""
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      set diode [$master getName]
    }
  }
}
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas $diode
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_OUTPUT)
