source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)

# ONE CORNER
# The model writer takes every library of the session, so a second corner
# would mix its arcs into this one's.
foreach library [get_libs *] {
  if {![string match "*_${corner}_*" [get_name $library]]} {
    error "the $corner model session holds the library [get_name $library]"
  }
}

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

# MODEL CONSTRAINTS
# The functional constraints in one file, without the board's driving cells,
# which the model would otherwise count into every input arc. Only the
# project's own files are taken in.
proc flat_sdc {path out} {
  set in [open $path]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*source\s+(constraints/\S+)} $line -> file]} {
      flat_sdc $file $out
    } elseif {![regexp {^\s*set_driving_cell\s} $line]} {
      puts $out $line
    }
  }
  close $in
}
set sdc $views/emerald_chip_model.sdc
set out [open $sdc w]
flat_sdc $::env(VIEW_SDC) $out
close $out

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The views target puts each corner's SPEF in place first.
read_spef $views/emerald_chip_$corner.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name emerald_chip_$corner $views/emerald_chip_$corner.lib

if {$corner ne "typ"} {
  exit
}

# ABSTRACT
# The chip is joined at its bond pads. In the core the supply nets have pins
# on the grid stripes, so each supply net gets one pin on every bond pad of
# its supply pads instead, on the signal pins' layer.
set pin_layer [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "bondpad_70x70"} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $pin_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $bpin setPlacementStatus FIRM
  }
  puts "[$bterm getName]: [llength [$bterm getBPins]] pins"
}

# The seal ring is added to the GDS after this database, on every metal at
# the die edge. The lower layers are obstructed to the edge already, and this
# obstruction takes the pin layer there too.
set die [$block getDieArea]
odb::dbObstruction_create $block $pin_layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
write_abstract_lef -bloat_occupied_layers $views/emerald_chip.lef
