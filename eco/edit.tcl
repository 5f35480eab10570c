# LOGIC OF THE CHANGE
# One line a gate: its name, the spare cell, and each input pin with its
# source. A source is a term of the nets table (a leading ! takes the net of
# its complement), a gate of this list (=name), a new register (=name) or the
# old D net of a register (old:name). The output net of a gate is eco_NAME.
set gates {
  {spike_commit_n  sg13g2_nand2_1 {A commit_neuron B !commit_from_port}}
  {spike_instant_n sg13g2_nand2_1 {A instant_done B pending_cleared}}
  {spike_event     sg13g2_nand2_1 {A =spike_commit_n B =spike_instant_n}}
  {take_ready      sg13g2_nor2_1  {A !out_full_seen B !can_take}}
  {take_ready_n    sg13g2_inv_2   {A =take_ready}}
  {teacher_ready   sg13g2_nor2_1  {A !word_teacher B !head_not_pending}}
  {teacher_ready_n sg13g2_inv_2   {A =teacher_ready}}
  {stall_event     sg13g2_a21oi_1 {A1 take_not_pending A2 =teacher_ready_n B1 =take_ready_n}}
  {clock_enable    sg13g2_mux2_1  {S =stall_event A0 old:clock_enable A1 =stall_event}}
  {write_status_n  sg13g2_nand2_1 {A write_request B address_status}}
  {write_status    sg13g2_inv_2   {A =write_status_n}}
  {keep_status3    sg13g2_nand2_1 {A =write_status B data3}}
  {status3_next_n  sg13g2_a21oi_1 {A1 =irq_status3 A2 =keep_status3 B1 =event_bits3}}
  {status3_next    sg13g2_inv_2   {A =status3_next_n}}
  {mask3_next      sg13g2_mux2_1  {S write_mask A0 =irq_mask3 A1 data3}}
  {irq_n           sg13g2_a21oi_1 {A1 =status3_next A2 =mask3_next B1 old:irq}}
  {irq             sg13g2_inv_2   {A =irq_n}}
  {select3         sg13g2_mux2_1  {S a0 A0 =irq_status3 A1 =irq_mask3}}
  {read3_high_n    sg13g2_nand2_1 {A address_high B =select3}}
  {read3_value     sg13g2_nor2_1  {A =read3_high_n B a1}}
  {read3_n         sg13g2_a21oi_1 {A1 read_load A2 =read3_value B1 old:read_data3}}
  {read3           sg13g2_inv_2   {A =read3_n}}
}

# New registers: name, the release 1.1 register whose clock and reset it
# shares, its Q net, and its D source.
set registers {
  {event_bits3 u_core.u_reg_file.event_bits[2]$_DFF_PP0_ u_core.u_reg_file.event_bits[3] =stall_event}
  {irq_status3 u_core.u_reg_file.irq_status[2]$_DFF_PP0_ u_core.u_reg_file.irq_status[3] =status3_next}
  {irq_mask3   u_core.u_reg_file.irq_mask[2]$_DFF_PP0_   u_core.u_reg_file.irq_mask[3]   =mask3_next}
}

# Registers of release 1.1 whose D input moves to a gate of the list. The
# old D net stays in place and is read as old:NAME.
set rewired {
  {event_bits0 u_core.u_reg_file.event_bits[0]$_DFF_PP0_ =spike_event}
  {clock_enable u_core.u_reg_file.clock_enable$_DFF_PP0_ =clock_enable}
  {irq u_core.u_reg_file.irq$_DFF_PP0_ =irq}
  {read_data3 u_core.u_reg_file.read_data[3]$_DFFE_PP0P_ =read3}
}

# DATABASE
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]

# TERMS
# The nets table lists, for each term, the nets of release 1.1 that were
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
# a net with a new load is routed anew.
proc term_net {key point} {
  global block candidates
  if {![dict exists $candidates $key]} {
    error "no net of release 1.1 computes $key"
  }
  set best ""
  foreach name [dict get $candidates $key] {
    set net [$block findNet $name]
    if {[loads $net] >= 8} {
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
    lappend points [center [[driver [$block findNet $name]] getInst]]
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

proc microns {point} {
  global dbu
  return [format "(%.1f, %.1f)" [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]]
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
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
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

# The net of the tree nearest to a point with fewer than eight loads. For
# a clock, only leaves (nets that reach register clock pins) count.
proc tree_net {root point clock} {
  set best ""
  foreach net [tree_nets $root] {
    if {[loads $net] >= 8} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} {
        lappend sinks [center [$iterm getInst]]
      }
    }
    if {[llength $sinks] == 0 || ($clock && ![[driver $net] isOutputSignal])} {
      continue
    }
    set gap [distance $point [mean $sinks]]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "no net of the tree of [$root getName] can take another load"
  }
  return $best
}

# PLACES
# A new register takes the free spare flop nearest to the register of
# release 1.1 beside which it stands. A gate takes the free spare nearest to
# the mean place of what it joins: the drivers of its terms, the spares
# already taken for its inputs, and the registers that it feeds.
set old_d [dict create]
foreach entry $rewired {
  lassign $entry name register source
  dict set old_d $name [[[$block findInst $register] findITerm D] getNet]
}

set spare [dict create]
foreach entry $registers {
  lassign $entry name sibling q_name source
  dict set spare $name [take_spare sg13g2_dfrbpq_1 [center [$block findInst $sibling]]]
}

foreach entry $gates {
  lassign $entry name master pins
  set points {}
  foreach {pin source} $pins {
    if {[string match =* $source]} {
      if {[dict exists $spare [string range $source 1 end]]} {
        lappend points [center [dict get $spare [string range $source 1 end]]]
      }
    } elseif {[string match old:* $source]} {
      lappend points [center [[driver [dict get $old_d [string range $source 4 end]]] getInst]]
    } else {
      lappend points [term_point $source]
    }
  }
  foreach other [concat $registers $rewired] {
    if {[lindex $other end] eq "=$name"} {
      if {[dict exists $spare [lindex $other 0]]} {
        lappend points [center [dict get $spare [lindex $other 0]]]
      } else {
        lappend points [center [$block findInst [lindex $other 1]]]
      }
    }
  }
  dict set spare $name [take_spare $master [mean $points]]
}

# CONNECTIONS
# Every net that gains or loses a pin is recorded, to be routed anew.
set touched [dict create]
set new_nets [dict create]
foreach entry $gates {
  set name [lindex $entry 0]
  dict set new_nets $name [odb::dbNet_create $block eco_$name]
}
foreach entry $registers {
  lassign $entry name sibling q_name source
  dict set new_nets $name [odb::dbNet_create $block $q_name]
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
  global touched
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  dict set touched [$net getName] $net
}

puts $report "cell\tspare\tpin\tnet\tdistance_um"
proc record {name inst pin net} {
  global report dbu
  set source [driver $net]
  set gap ""
  if {$source ne "" && [$source getInst] ne $inst} {
    set gap [format %.1f [expr {[distance [center $inst] [center [$source getInst]]] / double($dbu)}]]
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
  lassign $entry name sibling q_name source
  set inst [dict get $spare $name]
  set point [center $inst]
  set sibling_inst [$block findInst $sibling]
  set clock [tree_net [tree_root [[$sibling_inst findITerm CLK] getNet]] $point 1]
  set reset [tree_net [tree_root [[$sibling_inst findITerm RESET_B] getNet]] $point 0]
  foreach {pin net} [list CLK $clock RESET_B $reset D [source_net $source $point] Q [dict get $new_nets $name]] {
    connect $inst $pin $net
    record $name $inst $pin $net
  }
}

foreach entry $rewired {
  lassign $entry name register source
  set inst [$block findInst $register]
  set net [source_net $source [center $inst]]
  connect $inst D $net
  record $name $inst D $net
}
close $report

# ROUTES
# The wires of every touched net are taken out. The list of them is kept for
# the routing step and its layer ranges.
set listing [open $::env(ECO_TOUCHED) w]
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set layers [wire_layers $net]
  puts $listing "$name\t[join $layers ,]"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $listing
puts "ECO: [llength $gates] gates and [llength $registers] registers from spares, [dict size $touched] nets to route"
write_db $::env(ECO_EDIT_DB)
