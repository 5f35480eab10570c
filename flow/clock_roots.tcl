set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc root_gate {iterm} {
  return [expr {[$iterm isInputSignal] && [string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]
    && [[$iterm getMTerm] getName] eq "CLK"}]
}

proc root_output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# A register whose output reaches, through logic, the enable of one of the
# gates and no other register, macro or port. Scan links are timed in shift
# alone.
proc root_enable_only {inst gates} {
  set queue [root_output_nets $inst]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        continue
      }
      if {[dict exists $gates [$load getName]] && $pin eq "GATE"} {
        continue
      }
      if {[$master isBlock] || [$master isPad] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"} {
        return 0
      }
      lappend queue {*}[root_output_nets $load]
    }
  }
  return 1
}

# ROOT GATES
# Each domain's root is the output of its clock mux, found from the clock
# port through its pad. The clock gates on that net are root gates, unless
# one of them is a sleep gate, which stops the whole domain but its
# always-on registers. Root gates move beside the mux, so that they sit
# ahead of the tree and the tree is built below them.
set clock_root_gates {}
set clock_sleep_gates {}
set clock_early_registers {}
foreach port {clk_core clk_io spi_sclk} {
  set mux ""
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set core_side [[$iterm getInst] findITerm p2c]
    if {$core_side eq "NULL"} {
      continue
    }
    foreach load [[$core_side getNet] getITerms] {
      if {[$load isInputSignal] && [string match sg13g2_mux2_* [[[$load getInst] getMaster] getName]]} {
        set mux [$load getInst]
        set pad_pin $core_side
      }
    }
  }
  if {$mux eq ""} {
    utl::error FLW 940 "No clock mux behind the $port pad."
  }
  set root_net [[$mux findITerm X] getNet]

  # The mux stands at the point of the core nearest its pad. Left to the
  # placer it can drift towards its loads, and the pad's net, which no tree
  # cell drives, then slows the edge of every register.
  set pin_box [$pad_pin getBBox]
  set core [$block getCoreArea]
  set mux_width [[$mux getMaster] getWidth]
  set mux_height [[$mux getMaster] getHeight]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - $mux_width)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - $mux_height)}]
  $mux setLocation $x $y

  # A root gate that clocks further gates is a sleep gate. With one, the
  # root gates are the sleep gates and the gates that they clock. Any other
  # gate on the mux output, on the always-on branch, joins that branch's
  # tree like a gate below the roots.
  set gates [dict create]
  set sleep_gates {}
  foreach load [$root_net getITerms] {
    if {![root_gate $load]} {
      continue
    }
    set gate [$load getInst]
    dict set gates [$gate getName] $gate
    foreach below [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[root_gate $below] && [lsearch -exact $sleep_gates $gate] < 0} {
        lappend sleep_gates $gate
      }
    }
  }
  if {[llength $sleep_gates] > 0} {
    set gates [dict create]
    foreach gate $sleep_gates {
      dict set gates [$gate getName] $gate
    }
  }

  # EARLY REGISTERS
  # The always-on registers that feed only a sleep gate's enable (its enable
  # flop) stand beside the mux, and the tree script clocks them from the
  # always-on branch ahead of the leaves. Their paths to the enable gain that
  # much at setup, the gate's own setup and hold arcs time them, and since
  # they launch into no register, the early edge costs no hold elsewhere.
  set early {}
  set enables [dict create]
  foreach gate $sleep_gates {
    dict set enables [$gate getName] $gate
  }
  if {[llength $sleep_gates] > 0} {
    foreach load [$root_net getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK" && ![dict exists $gates [$inst getName]]
          && [root_enable_only $inst $enables]} {
        lappend early $inst
      }
    }
  }

  # Beside the mux, in rows towards the core's centre
  set inward [expr {$y < ([$core yMin] + [$core yMax]) / 2 ? 1 : -1}]
  set moved 0
  foreach inst [concat [dict values $gates] $early] {
    $inst setLocation [expr {$x + ($moved % 4) * round(12 * $dbu)}] [expr {$y + $inward * ($moved / 4 + 1) * round(3.78 * $dbu)}]
    incr moved
  }

  # SPARE REACH
  # The spare groups were placed for the flops where global placement left
  # them. An early register moved beside the mux can fall out of reach of
  # every group (awake stood 264.8 um from the nearest), so it moves towards
  # the centre of the nearest group until it stands 20 um inside the reach,
  # which leaves room for legalization.
  set centres [dict create]
  foreach spare [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$spare getName] -> group]} {
      set box [$spare getBBox]
      dict lappend centres $group [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set reach [expr {round(($::env(SPARE_REACH) - 20) * $dbu)}]
  foreach inst $early {
    set box [$inst getBBox]
    set fx [expr {([$box xMin] + [$box xMax]) / 2}]
    set fy [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    dict for {group points} $centres {
      set sx [tcl::mathfunc::round [expr {[tcl::mathop::+ {*}[lmap {px py} $points {set px}]] / ([llength $points] / 2.0)}]]
      set sy [tcl::mathfunc::round [expr {[tcl::mathop::+ {*}[lmap {px py} $points {set py}]] / ([llength $points] / 2.0)}]]
      set distance [expr {abs($sx - $fx) + abs($sy - $fy)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $sx $sy $group]
      }
    }
    lassign $nearest distance sx sy group
    if {$nearest ne "" && $distance > $reach} {
      set share [expr {double($distance - $reach) / $distance}]
      lassign [$inst getLocation] lx ly
      $inst setLocation [expr {round($lx + ($sx - $fx) * $share)}] [expr {round($ly + ($sy - $fy) * $share)}]
      puts [format "Clock root %s: early register %s moved %.1f um towards spare group %s" $port [$inst getName] \
        [expr {($distance - $reach) / double($dbu)}] $group]
    }
  }
  lappend clock_root_gates {*}[dict keys $gates]
  lappend clock_sleep_gates {*}[lmap gate $sleep_gates {$gate getName}]
  lappend clock_early_registers {*}[lmap inst $early {$inst getName}]
  puts "Clock root $port: [$mux getName], [dict size $gates] root gates ([llength $sleep_gates] sleep gates) and [llength $early] early registers beside it"
  foreach inst $early {
    puts "Clock root $port: early register [$inst getName]"
  }
}
set ::clock_root_gates $clock_root_gates
set ::clock_sleep_gates $clock_sleep_gates
set ::clock_early_registers $clock_early_registers
detailed_placement

# TREES
# Every tree is built after the flow's own tree step, which keeps what
# stands: the functional clocks' trees are the project's own
# (clock_tree.tcl), and the flow's tree builder then makes the test clock's
# tree on its pad net. No pad net of a functional clock, which has its mux
# as its one load, gets a tree.
set ::env(CTS_BASE_ARGS) $::env(CTS_ARGS)
set ::env(CTS_ARGS) -keep_tree
