set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

# FIRST PLACEMENT
# Every chip port sits on a pad, so the flow skips its placement without
# I/Os. The chains are stitched by location, so the cells are placed once here.
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && ![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# PAD NETS
# Core side of the scan_en, scan_in and scan_out pads, found from the chip ports.
proc pad_core_iterm {port pin} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set core_side [[$iterm getInst] findITerm $pin]
    if {$core_side ne "NULL"} {
      return $core_side
    }
  }
  utl::error FLW 920 "No $pin pin on the pad of $port."
}
set scan_en_net [[pad_core_iterm scan_en p2c] getNet]

# DOMAINS
# A flop belongs to the functional clock that reaches it. The test clock
# reaches every flop through the root muxes and is left out. Domains are
# ranked by size, so the chains run through the largest first.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_sdfrbpq?_[12]$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set domain [dict create]
set falling [dict create]
set domain_size [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  if {$clock_name eq $::env(SCAN_CLOCK)} {
    continue
  }
  foreach edge {rise fall} {
    foreach cell [all_registers -${edge}_clock $clock -cells -edge_triggered] {
      set inst [sta::sta_to_db_inst $cell]
      dict set domain $inst $clock_name
      dict incr domain_size $clock_name
      if {$edge eq "fall"} {
        dict set falling $inst 1
      }
    }
  }
}
set domain_rank [lmap {name size} [lsort -stride 2 -index 1 -integer -decreasing $domain_size] {set name}]
lappend domain_rank none
foreach inst $flops {
  if {![dict exists $domain $inst]} {
    dict set domain $inst none
  }
}
puts "Scan domains: [lmap name $domain_rank {list $name [llength [lsearch -all [dict values $domain] $name]]}]"

# SPATIAL ORDER
# Cells are ordered in bands 60 um tall, west to east and back, so that
# neighbours in a chain are neighbours on the die. lsort is stable, so the
# sort by band keeps the order along each band. The bands run south to north,
# or north to south when asked.
proc snake_order {insts {from_north 0}} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$from_north ? -($y / 60000) : $y / 60000}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

# CHAIN TAILS
# Each chain ends at a flop that holds still in function, so that its
# scan_out pad does not drive the board load outside test. SCAN_TAIL_FLOPS
# names BIST state: the BIST controller's registers, whose own gate opens
# only for a run, and each bank's BIST enable stages, which follow the
# controller's enable and stay low outside a run. A run starts only once the
# core is empty, so no BIST state changes while events are served.
proc is_tail_class {inst} {
  foreach pattern $::env(SCAN_TAIL_FLOPS) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# A synchronizer's first stage takes its D from another domain and never
# ends a chain.
proc first_stage {inst domain} {
  set driver [[[$inst findITerm D] getNet] getFirstOutput]
  return [expr {$driver ne "NULL" && [dict exists $domain [$driver getInst]] &&
                [dict get $domain [$driver getInst]] ne [dict get $domain $inst]}]
}

set largest [lindex $domain_rank 0]
set tail_candidates {}
foreach inst $flops {
  if {[is_tail_class $inst] && ![dict exists $falling $inst] &&
      [dict get $domain $inst] eq $largest && ![first_stage $inst $domain]} {
    lappend tail_candidates $inst
  }
}

# Each chain in turn, west to east as its pads stand, takes the candidate
# nearest its scan_out pad.
set tails {}
for {set k 0} {$k < $chain_count} {incr k} {
  set pad_box [[[pad_core_iterm "scan_out\[$k\]" c2p] getInst] getBBox]
  set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
  set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
  set nearest ""
  foreach inst $tail_candidates {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 921 "No flop of SCAN_TAIL_FLOPS is left to end scan chain $k."
  }
  lappend tails $nearest
  set tail_candidates [lsearch -all -inline -not -exact $tail_candidates $nearest]
}
set tail_set [dict create]
foreach inst $tails {
  dict set tail_set $inst 1
}

# CHAIN CONTENT
# Every chain gets an equal share of the falling-edge flops at its head. The
# smaller domains follow in the first chain, then each chain takes the
# rising-edge flops of the largest domain in its own strip of the die, west
# to east as the scan_out pads stand, snaking north to south so that the
# strip ends near its pad on the south side, and its tail last. Lengths
# differ by one flop at most.
set head_flops {}
set main_flops {}
set minor_flops {}
foreach inst $flops {
  if {[dict exists $tail_set $inst]} {
    continue
  } elseif {[dict exists $falling $inst]} {
    lappend head_flops $inst
  } elseif {[dict get $domain $inst] eq $largest} {
    lappend main_flops $inst
  }
}

# A lockup latch follows the last flop of each smaller domain. A
# synchronizer's first stage must feed its second stage alone, so that flop
# is one whose Q drives no D pin.
proc drives_data_pin {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst && [[$iterm getMTerm] getName] eq "D"} {
      return 1
    }
  }
  return 0
}

foreach name [lrange $domain_rank 1 end] {
  set members {}
  foreach inst $flops {
    if {![dict exists $falling $inst] && [dict get $domain $inst] eq $name} {
      lappend members $inst
    }
  }
  set members [snake_order $members]
  if {[llength $members] > 1 && [drives_data_pin [lindex $members end]]} {
    for {set i [expr {[llength $members] - 2}]} {$i >= 0} {incr i -1} {
      set inst [lindex $members $i]
      if {![drives_data_pin $inst]} {
        set members [concat [lreplace $members $i $i] [list $inst]]
        break
      }
    }
  }
  lappend minor_flops {*}$members
}
set head_flops [snake_order $head_flops]
set main_flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $main_flops]

set total [llength $flops]
set chains {}
set head_start 0
set main_start 0
for {set k 0} {$k < $chain_count} {incr k} {
  set length [expr {($total * ($k + 1)) / $chain_count - ($total * $k) / $chain_count}]
  set head_end [expr {([llength $head_flops] * ($k + 1)) / $chain_count}]
  set heads [lrange $head_flops $head_start [expr {$head_end - 1}]]
  set minors [expr {$k == 0 ? $minor_flops : {}}]
  set main_end [expr {$main_start + $length - [llength $heads] - [llength $minors] - 1}]
  set strip [snake_order [lrange $main_flops $main_start [expr {$main_end - 1}]] 1]
  lappend chains [concat $heads $minors $strip [list [lindex $tails $k]]]
  set head_start $head_end
  set main_start $main_end
}

# STITCH
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set lockups 0
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  set previous [pad_core_iterm "scan_in\[$k\]" p2c]
  set previous_net [$previous getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in_$k\_core"]
    $previous connect $previous_net
  }
  set previous_domain ""
  set previous_inst ""
  foreach inst $chain {
    set this_domain [dict get $domain $inst]

    # A lockup latch, open while the launching clock is low, holds the bit
    # for half a cycle where the chain passes into another domain's tree.
    if {$previous_domain ne "" && $this_domain ne $previous_domain} {
      set name "scan_lockup_${k}_$lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      set tie_net [odb::dbNet_create $block "${name}_reset_b"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $previous_net
      lassign [$previous_inst getLocation] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      incr lockups
    }

    [$inst findITerm SCD] connect $previous_net
    set previous_net [output_net $inst Q]
    set previous_domain $this_domain
    set previous_inst $inst
  }

  # The scan_out pad leaves its tie cell for the chain's last flop.
  set scan_out [pad_core_iterm "scan_out\[$k\]" c2p]
  set tied_net [$scan_out getNet]
  $scan_out disconnect
  if {$tied_net ne "NULL" && [llength [$tied_net getITerms]] == 1} {
    set tie [[lindex [$tied_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied_net
  }
  $scan_out connect $previous_net
  puts "Scan chain $k: [llength $chain] flops, head [[lindex $chain 0] getName], tail [[lindex $chain end] getName]"
}
puts "Scan stitch: $total flops in $chain_count chains, [llength $head_flops] falling-edge heads, $lockups lockup latches"

# SCAN ENABLE TREE
# Clusters of at most eight neighbouring loads, level by level, until the pad
# drives eight or fewer.
set loads {}
foreach iterm [$scan_en_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set buffer_count 0
set level 0
while {[llength $loads] > 8} {
  set buffer_master [$db findMaster [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]]
  set order [snake_order [lmap iterm $loads {$iterm getInst}]]
  set by_inst [dict create]
  foreach iterm $loads {
    dict lappend by_inst [$iterm getInst] $iterm
  }
  set ordered_loads {}
  set seen [dict create]
  foreach inst $order {
    if {![dict exists $seen $inst]} {
      dict set seen $inst 1
      lappend ordered_loads {*}[dict get $by_inst $inst]
    }
  }

  set next_loads {}
  for {set i 0} {$i < [llength $ordered_loads]} {incr i 8} {
    set group [lrange $ordered_loads $i [expr {$i + 7}]]
    set name "scan_en_buffer_${level}_[expr {$i / 8}]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_x"]
    [$buffer findITerm X] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $scan_en_net
    lappend next_loads [$buffer findITerm A]
    incr buffer_count
  }
  set loads $next_loads
  incr level
}
puts "Scan enable tree: $buffer_count buffers in $level levels"
