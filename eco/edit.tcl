# LOGIC OF THE CHANGE
# ECO_LOGIC names a Tcl file that sets three lists.
# - gates: one entry a gate, with its name, the spare cell, and each input
#   pin with its source. A source is a term of the nets table (a leading !
#   takes the net of its complement), a gate of this list (=name), a new
#   register (=name) or the net that a rewired pin had before (old:name). The
#   output net of a gate is eco_NAME.
# - registers: one entry a new register, with its name, the register of the
#   layout whose clock tree and reset it shares, and its D source.
# - rewired: pins of the layout that move to a gate of the list, each with a
#   name, a register, a depth (0 for the register's D, 1 for a pin of the
#   cell that drives that D), the pin, the cell that must hold it (a glob)
#   and the new source. Moving a driver's input keeps the long wires from
#   the driver to the register in place.
source $::env(ECO_LOGIC)

# DATABASE
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]

# TERMS
# The nets table lists, for each term, the nets of the layout that were
# proved equal to it or to its complement.
set candidates [dict create]
set table [open $::env(ECO_NETS)]
foreach line [split [read $table] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#" || [string match "term\t*" $line]} {
    continue
  }
  lassign [split $line "\t"] term polarity net driver cell loads cone proof
  if {$proof ne "proved"} {
    error "nets table: $term on $net is not proved"
  }
  dict lappend candidates [expr {$polarity eq "inverted" ? "!$term" : $term}] $net
}
close $table

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Routing layers of a net's wire, vias by their upper layer
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layers [dict create]
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      dict set layers [[[$decoder getTechVia] getTopLayer] getName] 1
    } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
      dict set layers [[[$decoder getVia] getTopLayer] getName] 1
    }
    dict set layers [[$decoder getLayer] getName] 1
  }
  return [lsort [dict keys $layers]]
}

# Layers that the rerouted nets keep off where they can
set upper_layers $::env(ECO_UPPER_LAYERS)
proc uses_upper {net} {
  foreach layer [wire_layers $net] {
    if {$layer in $::upper_layers} {
      return 1
    }
  }
  return 0
}

# The net of a term nearest to a point that can take one more load within
# the fanout limit of 8. Nets without upper-layer wire come first, because
# the router may take the new branch of a net up to the highest layer that
# the net already uses.
proc term_net {key point} {
  global block candidates
  if {![dict exists $candidates $key]} {
    error "no net of the layout computes $key"
  }
  set best ""
  foreach name [dict get $candidates $key] {
    set net [$block findNet $name]
    if {[loads $net] >= 8 || [dict exists $::altered [$net getName]]} {
      continue
    }
    set source [driver $net]
    set score [distance $point [center [$source getInst]]]
    if {[uses_upper $net]} {
      incr score 100000000
    }
    if {$best eq "" || $score < $best_score} {
      set best $net
      set best_score $score
    }
  }
  if {$best eq ""} {
    error "every net of $key is at the fanout limit"
  }
  return $best
}

# Mean place of the drivers of a term's nets
proc term_point {key} {
  global block candidates
  set points {}
  foreach name [dict get $candidates $key] {
    set net [$block findNet $name]
    if {![dict exists $::altered [$net getName]]} {
      lappend points [center [[driver $net] getInst]]
    }
  }
  return [mean $points]
}

proc mean {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# SPARE CELLS
# Free spares by master, with their places
set free [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_\d+_} [$inst getName]]} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

proc take_spare {master point} {
  global free
  set best ""
  foreach inst [dict get $free $master] {
    set gap [distance $point [center $inst]]
    if {$best eq "" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "no free spare $master"
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  return $best
}

# CLOCK AND RESET TREES
# A tree is followed up through buffers to its root, and down from the root
# through buffers to every net that it reaches.
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc tree_root {net} {
  while {1} {
    set source [driver $net]
    if {$source eq "" || ![is_buffer [$source getInst]]} {
      return $net
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
}

proc tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $nets
}

# Nets of a tree that can take one more load: fewer than eight loads and,
# for a clock, only register clock pins on it (a leaf), so that no clock
# gate or buffer below it sees the new wire.
proc open_nets {root clock} {
  set nets {}
  foreach net [tree_nets $root] {
    if {[loads $net] >= 8} {
      continue
    }
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match sg13g2_*dfrbp* [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
      }
    }
    if {!$clock || $leaf} {
      lappend nets $net
    }
  }
  if {[llength $nets] == 0} {
    error "no net of the tree of [$root getName] can take another load"
  }
  return $nets
}

# Distance from a point to the nearest pin of a net
proc net_distance {net point} {
  set best ""
  foreach iterm [$net getITerms] {
    set gap [distance $point [center [$iterm getInst]]]
    if {$best eq "" || $gap < $best} {
      set best $gap
    }
  }
  return $best
}

proc nearest_net {nets point} {
  set best ""
  foreach net $nets {
    set gap [net_distance $net $point]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  return [list $best $best_gap]
}

# REWIRED PINS
set old_d [dict create]
set moved_pin [dict create]
foreach entry $rewired {
  lassign $entry name register depth pin master source
  set iterm [[$block findInst $register] findITerm D]
  if {$depth == 1} {
    set cell [[driver [$iterm getNet]] getInst]
    if {![string match $master [[$cell getMaster] getName]]} {
      error "[$cell getName] drives $register and is no $master"
    }
    set iterm [$cell findITerm $pin]
  }
  dict set moved_pin $name $iterm
  dict set old_d $name [$iterm getNet]
}

# A net whose function a moved pin changes (the output of a cell whose input
# moves, and the logic after it up to the registers) is no source for a term.
set altered [dict create]
set queue {}
dict for {name iterm} $moved_pin {
  if {![[[$iterm getInst] getMaster] isSequential]} {
    lappend queue [$iterm getInst]
  }
}
while {[llength $queue] > 0} {
  set queue [lassign $queue inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [dict exists $altered [$net getName]]} {
      continue
    }
    dict set altered [$net getName] 1
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![[[$load getInst] getMaster] isSequential]} {
        lappend queue [$load getInst]
      }
    }
  }
}

# WIRES BETWEEN THE NEW CELLS
# Each wire joins two ends: a new cell (by name) or a fixed point, the mean
# place of a term's drivers or the cell of a rewired pin.
set edges {}
set master_of [dict create]
foreach entry $gates {
  lassign $entry name master pins
  dict set master_of $name $master
  foreach {pin source} $pins {
    if {[string match =* $source]} {
      lappend edges [list $name [string range $source 1 end]]
    } elseif {[string match old:* $source]} {
      lappend edges [list $name [list point [center [[dict get $moved_pin [string range $source 4 end]] getInst]]]]
    } else {
      lappend edges [list $name [list point [term_point $source]]]
    }
  }
}
foreach entry $registers {
  lassign $entry name sibling source
  dict set master_of $name sg13g2_dfrbpq_1
  lappend edges [list $name [string range $source 1 end]]
}
foreach entry $rewired {
  lassign $entry name register depth pin master source
  lappend edges [list [string range $source 1 end] [list point [center [[dict get $moved_pin $name] getInst]]]]
}

# A register's clock wire counts ECO_CLOCK_WEIGHT times: the distance from each spare flop
# to the nearest open leaf of its sibling's clock tree.
set leaf_cost [dict create]
set leaf_of [dict create]
foreach entry $registers {
  lassign $entry name sibling source
  set leaves [open_nets [tree_root [[[$block findInst $sibling] findITerm CLK] getNet]] 1]
  foreach inst [dict get $free sg13g2_dfrbpq_1] {
    lassign [nearest_net $leaves [center $inst]] leaf gap
    dict set leaf_cost $name $inst [expr {$::env(ECO_CLOCK_WEIGHT) * $gap}]
    dict set leaf_of $name $inst $leaf
  }
}

# SPARE GROUPS
# A group with any cell in use no longer counts as spare, and every flop
# must keep an unused group within reach (ECO_SPARE_REACH, under the 250 um
# of the specification). For each flop the set of groups within reach is
# kept, each distinct set once, and a choice of groups must leave a group
# of every set unused.
set group_box [dict create]
set group_cells [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName]] } {
    continue
  }
  set number [lindex [regexp -inline {^spare_(\d+)_} [$inst getName]] 1]
  set box [$inst getBBox]
  if {[dict exists $group_box $number]} {
    lassign [dict get $group_box $number] x1 y1 x2 y2
    dict set group_box $number [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  } else {
    dict set group_box $number [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[regexp {^spare_\d+_\d+_} [$inst getName]]} {
    dict lappend group_cells $number $inst
  }
}
set group_center [dict create]
dict for {number box} $group_box {
  lassign $box x1 y1 x2 y2
  dict set group_center $number [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}
set cover_reach [expr {$::env(ECO_SPARE_REACH) * $dbu}]
set cover_sets [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![string match sg13g2_*dfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  set point [center $inst]
  set near {}
  dict for {number place} $group_center {
    if {[distance $point $place] <= $cover_reach} {
      lappend near $number
    }
  }
  dict set cover_sets [lsort -integer $near] 1
}
set cover_sets [dict keys $cover_sets]

proc covers {groups} {
  global cover_sets
  foreach near $cover_sets {
    set open 0
    foreach number $near {
      if {$number ni $groups} {
        set open 1
        break
      }
    }
    if {!$open} {
      return 0
    }
  }
  return 1
}

proc place_of {end} {
  global spare
  if {[lindex $end 0] eq "point"} {
    return [lindex $end 1]
  }
  return [center [dict get $spare $end]]
}

proc total_cost {} {
  global edges spare leaf_cost
  set cost 0
  foreach edge $edges {
    set cost [expr {$cost + [distance [place_of [lindex $edge 0]] [place_of [lindex $edge 1]]]}]
  }
  dict for {name cells} $leaf_cost {
    set cost [expr {$cost + [dict get $cells [dict get $spare $name]]}]
  }
  return $cost
}

# Ends of a new cell that are placed already
proc placed_ends {name} {
  global edges spare
  set points {}
  foreach edge $edges {
    foreach {a b} [list [lindex $edge 0] [lindex $edge 1] [lindex $edge 1] [lindex $edge 0]] {
      if {$a eq $name && ([lindex $b 0] eq "point" || [dict exists $spare $b])} {
        lappend points [place_of $b]
      }
    }
  }
  return $points
}

# Moves a cell to a spare of its kind, swapping with the cell that holds it
proc move {name inst} {
  global spare free master_of
  set master [dict get $master_of $name]
  set here [dict get $spare $name]
  dict for {other other_inst} $spare {
    if {$other_inst eq $inst} {
      dict set spare $other $here
      dict set spare $name $inst
      return
    }
  }
  dict set free $master [concat [lsearch -all -inline -not -exact [dict get $free $master] $inst] [list $here]]
  dict set spare $name $inst
}

# Places every new cell on the spares of the given groups: each cell first
# takes the free spare of its kind nearest to the mean place of its placed
# ends, cells with the most fixed ends first, then single moves and swaps
# are kept while the wire length falls.
proc assign {groups} {
  global spare free master_of group_cells
  set free [dict create]
  foreach number $groups {
    foreach inst [dict get $group_cells $number] {
      dict lappend free [[$inst getMaster] getName] $inst
    }
  }
  set spare [dict create]
  set order [lsort -command {apply {{a b} {
    expr {[llength [placed_ends $b]] - [llength [placed_ends $a]]}
  }}} [dict keys $master_of]]
  foreach name $order {
    dict set spare $name [take_spare [dict get $master_of $name] [mean [placed_ends $name]]]
  }
  set cost [total_cost]
  set improved 1
  while {$improved} {
    set improved 0
    foreach name [dict keys $master_of] {
      set master [dict get $master_of $name]
      set targets [dict get $free $master]
      dict for {other inst} $spare {
        if {[dict get $master_of $other] eq $master && $other ne $name} {
          lappend targets $inst
        }
      }
      foreach target $targets {
        set saved_spare $spare
        set saved_free $free
        move $name $target
        set trial [total_cost]
        if {$trial < $cost} {
          set cost $trial
          set improved 1
        } else {
          set spare $saved_spare
          set free $saved_free
        }
      }
    }
  }
  return $cost
}

# CHOICE OF GROUPS
# Sets of three to ECO_MAX_GROUPS groups among the nearest to the change
# are tried, each that holds enough cells of every kind and leaves every
# flop a spare group. The set with the least wire wins, each group counting
# ECO_GROUP_COST of wire more, so that the change leaves as many groups as
# it can.
set needed [dict create]
dict for {name master} $master_of {
  dict incr needed $master
}
set all_points {}
foreach edge $edges {
  foreach end $edge {
    if {[lindex $end 0] eq "point"} {
      lappend all_points [lindex $end 1]
    }
  }
}
set middle [mean $all_points]
set nearest [lrange [lsort -command {apply {{a b} {
  global group_center middle
  expr {[distance [dict get $group_center $a] $middle] - [distance [dict get $group_center $b] $middle]}
}}} [dict keys $group_cells]] 0 [expr {$::env(ECO_GROUP_CHOICES) - 1}]]

proc subsets {items size} {
  if {$size == 0} {
    return [list {}]
  }
  set result {}
  for {set index 0} {$index <= [llength $items] - $size} {incr index} {
    foreach rest [subsets [lrange $items [expr {$index + 1}] end] [expr {$size - 1}]] {
      lappend result [concat [list [lindex $items $index]] $rest]
    }
  }
  return $result
}

# ECO_GROUPS, when given, names the one set to try.
set choices {}
if {[info exists ::env(ECO_GROUPS)] && $::env(ECO_GROUPS) ne ""} {
  set choices [list $::env(ECO_GROUPS)]
} else {
  for {set size 3} {$size <= $::env(ECO_MAX_GROUPS)} {incr size} {
    lappend choices {*}[subsets $nearest $size]
  }
}

proc holds {groups} {
  global needed group_cells
  dict for {master count} $needed {
    set have 0
    foreach number $groups {
      foreach inst [dict get $group_cells $number] {
        if {[[$inst getMaster] getName] eq $master} {
          incr have
        }
      }
    }
    if {$have < $count} {
      return 0
    }
  }
  return 1
}

set best ""
set tried 0
set ranking {}
foreach groups $choices {
  if {![holds $groups] || ![covers $groups]} {
    continue
  }
  incr tried
  set cost [expr {[assign $groups] + [llength $groups] * $::env(ECO_GROUP_COST) * $dbu}]
  lappend ranking [list $cost $groups]
  if {$best eq "" || $cost < $best} {
    set best $cost
    set best_groups $groups
    set best_spare $spare
    set best_free $free
  }
}
if {$best eq ""} {
  error "no set of up to $::env(ECO_MAX_GROUPS) of the $::env(ECO_GROUP_CHOICES) nearest spare groups holds the change and leaves every flop a spare group"
}
set spare $best_spare
set free $best_free
foreach entry [lrange [lsort -real -index 0 $ranking] 0 4] {
  puts [format "ECO: groups %-16s cost %.0f um" [join [lindex $entry 1] ,] [expr {[lindex $entry 0] / double($dbu)}]]
}
puts [format "ECO: spare groups %s, of %d sets that hold the change and keep the cover, with %.0f um of wire (Manhattan, by cell centers)" \
  [join $best_groups ", "] $tried [expr {[total_cost] / double($dbu)}]]

# Each new register takes the open leaf nearest to its spare flop.
set clock_net [dict create]
foreach entry $registers {
  set name [lindex $entry 0]
  dict set clock_net $name [dict get $leaf_of $name [dict get $spare $name]]
}

# CONNECTIONS
# Every net that gains or loses a pin is recorded for the routing step.
set touched [dict create]
set lost [dict create]
set new_nets [dict create]
foreach entry $gates {
  set name [lindex $entry 0]
  dict set new_nets $name [odb::dbNet_create $block eco_$name]
}
# A new register's Q net is named as its sibling's, with bit 3 for bit 2.
# The database keeps the brackets of a flattened name escaped.
foreach entry $registers {
  lassign $entry name sibling source
  set sibling_q [[[$block findInst $sibling] findITerm Q] getNet]
  dict set new_nets $name [odb::dbNet_create $block [string map [list {\[2\]} {\[3\]}] [$sibling_q getName]]]
}

proc source_net {source point} {
  global new_nets old_d
  if {[string match =* $source]} {
    return [dict get $new_nets [string range $source 1 end]]
  }
  if {[string match old:* $source]} {
    return [dict get $old_d [string range $source 4 end]]
  }
  return [term_net $source $point]
}

proc connect {inst pin net} {
  global touched lost
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    dict set lost [$old getName] 1
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  dict set touched [$net getName] $net
}

puts $report "cell\tspare\tpin\tnet\tdistance_um"
# The distance is that to the nearest other pin of the net.
proc record {name inst pin net} {
  global report dbu
  set gap ""
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      set here [distance [center $inst] [center [$iterm getInst]]]
      if {$gap eq "" || $here < $gap} {
        set gap $here
      }
    }
  }
  if {$gap ne ""} {
    set gap [format %.1f [expr {$gap / double($dbu)}]]
  }
  puts $report "$name\t[$inst getName]\t$pin\t[$net getName]\t$gap"
}

foreach entry $gates {
  lassign $entry name master pins
  set inst [dict get $spare $name]
  $inst setDoNotTouch 0
  foreach {pin source} $pins {
    set net [source_net $source [center $inst]]
    connect $inst $pin $net
    record $name $inst $pin $net
  }
  set output [lindex [lmap mterm [[$inst getMaster] getMTerms] {
    expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]}
  }] 0]
  connect $inst $output [dict get $new_nets $name]
  $inst setDoNotTouch 1
}

foreach entry $registers {
  lassign $entry name sibling source
  set inst [dict get $spare $name]
  set point [center $inst]
  set sibling_inst [$block findInst $sibling]
  set clock [dict get $clock_net $name]
  set reset [lindex [nearest_net [open_nets [tree_root [[$sibling_inst findITerm RESET_B] getNet]] 0] $point] 0]
  foreach {pin net} [list CLK $clock RESET_B $reset D [source_net $source $point] Q [dict get $new_nets $name]] {
    connect $inst $pin $net
    record $name $inst $pin $net
  }
}

foreach entry $rewired {
  lassign $entry name register depth pin master source
  set iterm [dict get $moved_pin $name]
  set inst [$iterm getInst]
  set net [source_net $source [center $inst]]
  connect $inst $pin $net
  record $name $inst $pin $net
}
close $report

# ROUTES
# A net that lost a pin loses its wire, and so does every touched net when
# ECO_REROUTE is all. A net that only gained pins keeps its wire, and the
# router adds the new branches. The list of touched nets, with the layers
# that their wires used, is kept for the routing step.
set listing [open $::env(ECO_TOUCHED) w]
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set layers [wire_layers $net]
  puts $listing "$name\t[join $layers ,]"
  if {[$net getWire] ne "NULL" && ($::env(ECO_REROUTE) eq "all" || [dict exists $lost $name])} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $listing
puts "ECO: [llength $gates] gates and [llength $registers] registers from spares, [dict size $touched] nets to route"
write_db $::env(ECO_EDIT_DB)
