# The flow sources this file inside a procedure, so the settings and
# counts that the procedures below share are global.
global block dbu tree_balance_step tree_branch_lead tree_branch_roots tree_buffers tree_cells tree_count tree_delay_cells tree_enable_lead \
  tree_delays tree_depth_limit tree_macro_lead \
  tree_fanout tree_inverters tree_late tree_mux_loads tree_outlier tree_prefix tree_removed tree_root_gates tree_wire_cap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK TREES
# The trees of the three functional clocks are built here, level by level
# from the registers up, and the flow's tree builder makes only the test
# clock's tree on its pad net. Each net of a clock network (the clock mux's
# output, each clock gate's output and the clock inverters ahead of the
# falling-edge registers) gets a tree of its own. Loads are grouped by place into groups of at most
# eight, the fanout limit of the cells, and each group gets a buffer at its
# centre. A gate counts as deep as the tree below it, so it joins the level
# of its parent's tree at which its registers come out level with the rest.
#
# A sleep gate at the root of clk_core stops every register, gate and SRAM
# clock of the domain but its always-on registers (clock_roots.tcl finds it,
# places it beside the mux and names the registers that only feed its
# enable). The always-on registers that launch into the gated logic, the
# tick count and the synchronizers among them, form a branch of their own on
# the mux output, with a root cell beside the mux. The balancing pass delays
# that branch as a whole until its leaves stand the repair's hold margin
# later than the latest gated leaf. Their data then leaves after the gated
# registers' own clock edge, so hold into the gated logic costs no buffers. The sleep gate's enable register stays on the
# mux output itself, beside the mux and the gate, so its path to the gate's
# enable gets almost the whole cycle at setup, and the gate's own setup and
# hold arcs time it.
set tree_fanout 8
set tree_prefix ctree

# Buffers and inverters in order of drive, each with the largest load in pF
# that it takes at the tree's slew
set tree_buffers {sg13g2_buf_2 0.025 sg13g2_buf_4 0.05 sg13g2_buf_8 0.11 sg13g2_buf_16 0.6}
set tree_inverters {sg13g2_inv_2 0.025 sg13g2_inv_4 0.05 sg13g2_inv_8 0.11 sg13g2_inv_16 0.6}

# Distance in um from the rest of its leaf group at which a register gets a
# leaf of its own
set tree_outlier 400

# The mux drives the top level itself when it has this many loads or fewer,
# beside the early registers
set tree_mux_loads 4

# Tree levels by which a macro's clock pin stands above the registers, so
# that it is clocked that many cells ahead of them. The read data leaves the
# SRAM 6.4 to 6.7 ns after its clock at the slow corner and is captured one
# cycle later. The input registers launch into the macro on the falling
# edge, half a cycle ahead of its clock, and kept 0.8 ns to spare at the
# slow corner with this lead.
set tree_macro_lead 2

# Trunks
set tree_trunk_length 200
set tree_trunk_layers Metal4-Metal5

# Clock wire capacitance of the platform's setRC.tcl, in pF per micron
set tree_wire_cap 0.000145

proc tree_output {inst} {
  foreach name {X Y GCLK p2c} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc tree_kind {inst} {
  switch -glob [[$inst getMaster] getName] {
    sg13g2_IOPad* { return pad }
    sg13g2_mux2_* { return mux }
    sg13g2_slgcp_* { return gate }
    sg13g2_inv_* { return inverter }
    sg13g2_buf_* - sg13g2_dlygate* { return buffer }
    default { return sink }
  }
}

proc tree_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# A load is {iterm x y height}: the input pin, its place in DBU and the cells
# between that pin and the registers.
proc tree_load {iterm height} {
  lassign [tree_centre [list $iterm]] x y
  if {[[[$iterm getInst] getMaster] isBlock]} {
    # A macro's clock pin stands at its pin edge, far from its centre
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$found} {
      set x $pin_x
      set y $pin_y
    }
  }
  return [list $iterm $x $y $height]
}

# Loads are cut in two along the wider side of their spread, in proportion to
# the groups that each half needs, until no group is over the fanout.
proc tree_groups {loads} {
  set count [llength $loads]
  if {$count <= $::tree_fanout} {
    return [list $loads]
  }
  set groups [expr {($count + $::tree_fanout - 1) / $::tree_fanout}]
  set first [expr {round(double($count) * ($groups / 2) / $groups)}]
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  return [concat [tree_groups [lrange $sorted 0 [expr {$first - 1}]]] [tree_groups [lrange $sorted $first end]]]
}

# A register that the cuts leave far from the rest of its leaf group gets a
# leaf of its own. One such register stood about 700 um from the rest of its
# group, and its clock pin read 165 to 191 ps at the typical corner, over
# the sign-off's 150 ps. At 150 um, 790 registers took leaves of their own.
proc tree_outliers {groups low} {
  if {$low > 0} {
    return $groups
  }
  set result {}
  foreach group $groups {
    set kept {}
    foreach load $group {
      set others [lsearch -all -inline -not -exact $group $load]
      if {[llength $others] == 0} {
        lappend kept $load
        continue
      }
      lassign [tree_centre [lmap other $others {lindex $other 0}]] x y
      if {abs([lindex $load 1] - $x) + abs([lindex $load 2] - $y) > $::tree_outlier * $::dbu} {
        lappend result [list $load]
      } else {
        lappend kept $load
      }
    }
    if {[llength $kept] > 0} {
      lappend result $kept
    }
  }
  return $result
}

# The smallest cell that drives the group's pins and a wire of half the star
# to its pins plus half their span.
proc tree_cell {cells loads x y} {
  set pins 0.0
  set star 0
  set xs [list $x]
  set ys [list $y]
  foreach load $loads {
    set iterm [lindex $load 0]
    set pins [expr {$pins + [get_property [lindex [get_lib_pins [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0] capacitance]}]
    set star [expr {$star + abs([lindex $load 1] - $x) + abs([lindex $load 2] - $y)}]
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set load [expr {$pins + $::tree_wire_cap * ($star + $span) / 2.0 / $::dbu}]
  foreach {cell limit} $cells {
    if {$load <= $limit} {
      return $cell
    }
  }
  return $cell
}

proc tree_place {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# One new cell of the tree, driven from the clock net, with the group's pins
# moved onto its own net
proc tree_insert {net master_name loads x y} {
  set name "${::tree_prefix}_[incr ::tree_count]"
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $::block "${name}_clk"]
  $output setSigType CLOCK
  foreach load $loads {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [tree_output $inst] connect $output
  tree_place $inst $x $y
  return $inst
}

proc tree_build {net cells loads} {
  set top 0
  foreach load $loads {
    set top [expr {max($top, [lindex $load 3])}]
  }

  # LEVELS
  # The lowest loads are grouped and their new cells join the next level,
  # until the loads left stand level and fit on one cell. A group of one
  # is a delay that levels a branch with the gates' deeper ones.
  while {1} {
    set low [tcl::mathfunc::min {*}[lmap load $loads {lindex $load 3}]]
    if {$low == $top && [llength $loads] <= $::tree_fanout} {
      break
    }
    set level {}
    set rest {}
    foreach load $loads {
      if {[lindex $load 3] == $low} {
        lappend level $load
      } else {
        lappend rest $load
      }
    }
    foreach group [tree_outliers [tree_groups $level] $low] {
      lassign [tree_centre [lmap load $group {lindex $load 0}]] x y
      set inst [tree_insert $net [tree_cell $cells $group $x $y] $group $x $y]
      lappend rest [list [$inst findITerm A] $x $y [expr {$low + 1}]]
      incr ::tree_cells
    }
    set loads $rest
    set cells $::tree_buffers
    set top [expr {max($top, $low + 1)}]
  }
  return [list $loads $top]
}

# NETWORK
# Each net is built after the nets below it, so that the depth of every gate
# is known when its parent's tree is made. The returned depth counts the
# cells from the net's driver down to the registers.
proc tree_net {net} {
  set single [expr {[llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]] == 1}]
  set loads {}
  set inverted {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [tree_kind $inst]
    set pin [[$iterm getMTerm] getName]
    if {[lsearch -exact $::clock_early_registers [$inst getName]] >= 0} {
      continue
    }
    if {$kind eq "gate" && $pin eq "CLK"} {
      set below [tree_net [[tree_output $inst] getNet]]
      lappend loads [tree_load $iterm [expr {$below + 1}]]
    } elseif {$kind eq "inverter"} {
      # Clock inverters of the netlist, and their copies by the flow, go.
      # Their registers are grouped under inverters of the tree's own.
      set output [[tree_output $inst] getNet]
      foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
          if {[tree_kind [$load getInst]] ne "sink"} {
            utl::error FLW 950 "Clock inverter [$inst getName] drives [[$load getInst] getName], which is not a register."
          }
          $load disconnect
          lappend inverted $load
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr ::tree_removed
    } elseif {$kind eq "sink" && [[$inst getMaster] isBlock]} {
      lappend loads [tree_load $iterm $::tree_macro_lead]
    } elseif {$kind eq "sink" || $kind eq "gate"} {
      lappend loads [tree_load $iterm 0]
    } else {
      utl::error FLW 951 "Clock net [$net getName] drives [$inst getName], which the tree does not take."
    }
  }

  # A gate below the roots stands at the centre of its registers, so that
  # the long way to them is taken by the parent's tree, which is shared.
  set driver [[$net getFirstOutput] getInst]
  if {[tree_kind $driver] eq "gate" && [lsearch -exact $::tree_root_gates [$driver getName]] < 0} {
    set x 0
    set y 0
    foreach load [concat $loads [lmap iterm $inverted {tree_load $iterm 0}]] {
      set x [expr {$x + [lindex $load 1]}]
      set y [expr {$y + [lindex $load 2]}]
    }
    set count [expr {[llength $loads] + [llength $inverted]}]
    tree_place $driver [expr {$x / $count}] [expr {$y / $count}]
  }

  # Inverted registers get a leaf of their own kind, which the levels above
  # take as a load one cell deep.
  foreach group [tree_outliers [tree_groups [lmap iterm $inverted {tree_load $iterm 0}]] 0] {
    if {[llength $group] == 0} {
      continue
    }
    lassign [tree_centre [lmap load $group {lindex $load 0}]] x y
    set inst [tree_insert $net [tree_cell $::tree_inverters $group $x $y] $group $x $y]
    lappend loads [list [$inst findITerm A] $x $y 1]
    incr ::tree_cells
  }

  # ALWAYS-ON BRANCH
  # On the mux output beside a sleep gate, the other loads are built into a
  # branch of their own, and a root cell beside the mux drives that branch.
  # Left to the levels, the branch's top cell stood at the centre of its
  # registers, and the mux drove it there over 1.5 mm, which slowed the sleep
  # gate's own edge by 0.4 ns. The branch is not levelled with the sleep
  # gate's tree by single buffers: the balancing pass delays it as a whole,
  # which takes fewer cells, each of which runs in idle, and leaves room
  # under the depth limit.
  set sleep_loads {}
  set branch_loads {}
  foreach load $loads {
    if {[lsearch -exact $::clock_sleep_gates [[[lindex $load 0] getInst] getName]] >= 0} {
      lappend sleep_loads $load
    } else {
      lappend branch_loads $load
    }
  }
  if {[tree_kind $driver] eq "mux" && [llength $sleep_loads] > 0 && [llength $branch_loads] > 0} {
    set height [tcl::mathfunc::max {*}[lmap load $sleep_loads {lindex $load 3}]]
    lassign [tree_build $net $::tree_buffers $branch_loads] branch_top branch_height
    lassign [tree_centre [list [$net getFirstOutput]]] x y
    set root [tree_insert $net [tree_cell $::tree_buffers $branch_top $x $y] $branch_top $x $y]
    lappend ::tree_branch_roots [$root getName]
    incr ::tree_cells
    return [expr {max($height, $branch_height + 1)}]
  }

  lassign [tree_build $net $::tree_buffers $loads] loads top

  # ROOT
  # A gate or the mux drives one root cell beside it, which drives the top
  # level. A net with a single load is left as it is.
  if {$single && [llength $inverted] == 0} {
    return $top
  }
  if {[tree_kind $driver] eq "mux" && [llength $loads] <= $::tree_mux_loads} {
    return $top
  }

  lassign [tree_centre [list [$net getFirstOutput]]] x y
  tree_insert $net [tree_cell $::tree_buffers $loads $x $y] $loads $x $y
  incr ::tree_cells
  return [expr {$top + 1}]
}

# BALANCE
# The levels even out the count of cells, not their delay: gates and long
# wires take longer than the short delays of a padded branch. Each branch
# whose latest leaf comes in earlier than the tree's latest by more than a
# step gets short delay buffers ahead of it, the highest such branch first,
# timed again after each pass.
proc tree_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc tree_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return 0.0
  }
  return $arrival
}

# Tree cells and gates that a cell drives
proc tree_below {inst} {
  set below {}
  foreach iterm [[[tree_output $inst] getNet] getITerms] {
    if {[$iterm isInputSignal] && ([string match "${::tree_prefix}_*" [[$iterm getInst] getName]] || [tree_kind [$iterm getInst]] eq "gate")} {
      lappend below [$iterm getInst]
    }
  }
  return $below
}

proc tree_latest {inst} {
  set name [$inst getName]
  if {[info exists ::tree_late($name)]} {
    return $::tree_late($name)
  }
  set below [tree_below $inst]
  if {[llength $below] == 0} {
    set latest [tree_arrival [tree_input $inst]]
  } else {
    set latest [tcl::mathfunc::max {*}[lmap cell $below {tree_latest $cell}]]
  }
  set ::tree_late($name) $latest
  return $latest
}

# Cells from the clock port to a cell's input, the pad included, and from
# a cell to the registers, itself included
proc tree_above {inst} {
  if {[tree_kind $inst] eq "mux"} {
    return 1
  }
  set driver [[[tree_input $inst] getNet] getFirstOutput]
  return [expr {[tree_above [$driver getInst]] + 1}]
}

proc tree_deepest {inst} {
  set below [tree_below $inst]
  if {[llength $below] == 0} {
    return 1
  }
  return [expr {1 + [tcl::mathfunc::max {*}[lmap cell $below {tree_deepest $cell}]]}]
}

proc tree_even {inst target} {
  foreach cell [tree_below $inst] {
    set aim $target
    set branch [expr {[lsearch -exact $::tree_branch_roots [$cell getName]] >= 0}]
    if {$branch} {
      set aim [expr {$target + $::tree_branch_lead}]
    }
    set gap [expr {$aim - [tree_latest $cell]}]
    set room [expr {$::tree_depth_limit - [tree_above $cell] - [tree_deepest $cell]}]
    if {$gap < $::tree_balance_step || $room <= 0} {
      tree_even $cell $aim
      continue
    }

    # The always-on branch takes its whole delay in one pass, as a chain of
    # delay cells beside the mux, each counted at the least delay it gives.
    # Other branches take one cell a pass.
    set iterm [tree_input $cell]
    while {$gap >= $::tree_balance_step && $room > 0} {
      foreach {master delay} $::tree_delay_cells {
        if {$gap >= $delay} {
          break
        }
      }
      lassign [tree_centre [list $iterm]] x y
      set added [tree_insert [$iterm getNet] $master [list [list $iterm $x $y 0]] $x $y]
      set iterm [$added findITerm A]
      incr ::tree_delays
      if {!$branch} {
        break
      }
      lappend ::tree_branch_roots [$added getName]
      set gap [expr {$gap - $delay}]
      incr room -1
    }
  }
}

# Registers that a net clocks through tree cells and gates, sleep gates
# aside
proc tree_always_on {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [tree_kind $inst]
    if {[lsearch -exact $::clock_sleep_gates [$inst getName]] >= 0} {
      continue
    }
    if {$kind eq "sink"} {
      lappend registers [$inst getName]
    } elseif {$kind ne "pad" && $kind ne "mux"} {
      lappend registers {*}[tree_always_on [[tree_output $inst] getNet]]
    }
  }
  return $registers
}

# Delay cells by the least gap that each may fill, at the slow corner
set tree_delay_cells {sg13g2_dlygate4sd3_1 0.6 sg13g2_dlygate4sd2_1 0.34 sg13g2_dlygate4sd1_1 0.24 sg13g2_buf_2 0.1}
set tree_balance_step 0.1

# One balance pass. A second one levels the subtrees that the first left
# 0.1 to 0.2 ns early, one buffer each: on release 1.5's placement that was
# 142 delay cells and 0.2 mW of clock power for no setup or hold gain.
set tree_balance_passes 1
set tree_depth_limit 14

# The always-on branch is aimed later than the gated leaves by the repair's
# hold margin. Level with them, a few of its paths into the gated logic
# (ticks_since_walk into ticks_taken) stood 0.01 to 0.02 ns under the margin
# and took hold buffers.
set tree_branch_roots {}
set tree_branch_lead $::env(HOLD_SLACK_MARGIN)

# How far ahead of the leaves the sleep gate's enable flop is clocked, in ns
set tree_enable_lead 1.0

# TREES
# Each functional clock is built from its mux down, then balanced with its
# own edge alone: the test clock, which the muxes pass in test mode, would
# stand in for it at every pin.
set tree_count 0
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
foreach tree_clock {clk_core clk_io spi_sclk} {
  set tree_cells 0
  set tree_removed 0
  set tree_delays 0
  set tree_mux ""
  foreach port_load [[[$block findBTerm $tree_clock] getNet] getITerms] {
    if {[tree_kind [$port_load getInst]] ne "pad"} {
      continue
    }
    foreach iterm [[[tree_output [$port_load getInst]] getNet] getITerms] {
      if {[$iterm isInputSignal] && [tree_kind [$iterm getInst]] eq "mux"} {
        set tree_mux [$iterm getInst]
      }
    }
  }
  if {$tree_mux eq ""} {
    utl::error FLW 952 "No clock mux behind the $tree_clock pad."
  }
  set tree_root_gates $::clock_root_gates
  set tree_depth [tree_net [[tree_output $tree_mux] getNet]]

  estimate_parasitics -placement
  array unset tree_late
  set target [tree_latest $tree_mux]
  for {set pass 1} {$pass <= $tree_balance_passes} {incr pass} {
    tree_even $tree_mux $target
    estimate_parasitics -placement
    array unset tree_late
    puts "Clock tree of $tree_clock, balance pass $pass: leaves aimed at [format %.3f $target] ns, latest now [format %.3f [tree_latest $tree_mux]] ns, $tree_delays delay cells in all"
  }
  puts "Clock tree of $tree_clock: $tree_cells cells and $tree_delays delay cells, $tree_removed clock inverters replaced, $tree_depth cells deep below the mux"

  # The tree is built and balanced for the mux that the netlist gives, and
  # the repair after it sized the clk_core mux down to mux2_1 (run 20), so
  # each mux is kept as it stands.
  set_dont_touch [get_cells [$tree_mux getName]]

  # ENABLE FLOP CLOCK
  # The sleep gate's enable flop is a port register in shift and capture,
  # where its reset comes from the pad, and the sign-off holds such
  # registers within 1.5 ns (3% of the test clock's period) of their mean.
  # On the mux output it stood 2.6 ns ahead. It takes its clock instead from
  # the always-on branch's chain of delay cells beside the mux, at the first
  # cell that stands within a lead of the leaves, and keeps it early by that
  # lead.
  set chain {}
  set net [[tree_output $tree_mux] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $::tree_branch_roots [[$iterm getInst] getName]] >= 0} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    set net [[tree_output $next] getNet]
    set below [lsearch -all -inline [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : ""}}] ?*]
    if {[llength $below] != 1 || [lsearch -exact $::tree_branch_roots [lindex $below 0]] < 0} {
      break
    }
    lappend chain $next
  }
  set tap [tree_output $tree_mux]
  foreach cell $chain {
    set tap [tree_output $cell]
    if {[tree_arrival [tree_input $cell]] + $tree_enable_lead >= $target} {
      break
    }
  }
  foreach name $::clock_early_registers {
    set clock_pin [[$block findInst $name] findITerm CLK]
    if {[$clock_pin getNet] eq [[tree_output $tree_mux] getNet]} {
      $clock_pin disconnect
      $clock_pin connect [$tap getNet]
      puts "Clock tree of $tree_clock: enable flop $name clocked from [[$tap getInst] getName], [llength $chain] delay cells on the branch"
    }
  }
  estimate_parasitics -placement

  # ALWAYS-ON BRANCH
  # The worst hold from the registers that no sleep gate stops, on placement
  # estimates and before any repair, shows whether the branch came out level
  # with the gated leaves: the repair that follows pads every end under the
  # hold margin. Scan links are counted apart, since the early
  # registers launch into them too and they matter in shift alone.
  set always_on [tree_always_on [[tree_output $tree_mux] getNet]]
  if {[llength $always_on] > 0 && [llength $::clock_sleep_gates] > 0} {
    set cells [get_cells [lmap name $always_on {string map {[ \\[ ] \\]} $name}]]
    set worst(data) ""
    set worst(scan) ""
    set misses(data) 0
    set misses(scan) 0
    set margin $::env(HOLD_SLACK_MARGIN)
    foreach path [find_timing_paths -from $cells -path_delay min -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
      set kind [expr {[get_property [get_property $path endpoint] lib_pin_name] eq "SCD" ? "scan" : "data"}]
      incr misses($kind)
      if {$worst($kind) eq ""} {
        set worst($kind) $path
      }
    }
    foreach kind {data scan} {
      set path $worst($kind)
      puts [format "Clock tree of %s: %d %s ends under the hold margin of %s ns from always-on registers%s" $tree_clock $misses($kind) $kind $margin \
        [expr {$path eq "" ? "" : [format ", worst %.3f ns, %s to %s" [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]}]]
    }
    puts "Clock tree of $tree_clock: [llength $always_on] always-on registers"
  }
}

# MACRO CLOCK LEAD
# Each macro's clock against the latest clock of the registers that take
# its read data
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [get_pins "[$inst getName]/A_CLK"]
  set latest 0.0
  foreach path [find_timing_paths -from $clock_pin -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set latest [expr {max($latest, [get_property [get_property $path endpoint_clock_pin] arrival_max_rise])}]
  }
  puts [format "Clock trees: macro %s clocked at %.3f ns, its read registers by %.3f ns" [$inst getName] \
    [get_property $clock_pin arrival_max_rise] $latest]
}
unset_case_analysis [get_ports test_mode]

# TRUNKS
# Nets of the tree that span more than a trunk length are routed on the
# upper signal layers, whose resistance is a quarter of Metal2's. The
# router's own command for a net's layers comes from the tool settings.
set trunks 0
foreach net [$block getNets] {
  if {![string match "${tree_prefix}_*" [$net getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [tree_centre [list $iterm]] x y
    lappend xs $x
    lappend ys $y
  }
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $tree_trunk_length * $dbu} {
    eval $::env(TOOL_NET_LAYERS) $tree_trunk_layers [list [$net getName]]
    incr trunks
  }
}

# TEST CLOCK
# The test clock reaches every domain through the three muxes. Its tree on
# the pad net is built last, by the flow's tree builder, which then brings
# the three domains' registers level in scan shift and capture.
foreach iterm [[[$block findBTerm test_clk] getNet] getITerms] {
  if {[tree_kind [$iterm getInst]] eq "pad"} {
    set test_net [[tree_output [$iterm getInst]] getNet]
  }
}
clock_tree_synthesis {*}$::env(CTS_BASE_ARGS) -clk_nets [list [$test_net getName]]

global_connect
detailed_placement
puts "Clock trees: $trunks trunks on $tree_trunk_layers"
