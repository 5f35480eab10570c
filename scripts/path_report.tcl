# DESIGN AND TIMING
# One corner and one mode a session, as the sign-off times them.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PATH_DB)
set ::clock_tree_built 1
read_sdc $::env(PATH_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(PATH_SPEF)

set block [ord::get_db_block]
set mode $::env(PATH_MODE)
file delete $::env(PATH_REPORT)
set report [open $::env(PATH_REPORT).part w]
puts $report "Paths and clocks in $mode at corner $::env(CORNERS), [file tail $::env(PATH_DB)], parasitics [file tail $::env(PATH_SPEF)]"
puts $report "Times in ns, derates and uncertainty included.\n"

# PATH SUMMARY
# A path is given by its ends, its slack and the stages that take most of
# its delay. A stage is a cell (delay to its output pin) or a wire (delay to
# the next input pin).
proc cell_name {pin} {
  set cell [get_cells -of_objects $pin]
  return "[get_full_name $cell] ([get_property [get_lib_cells -of_objects $cell] name])"
}

proc write_path {report title path_end {stage_count 5}} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  puts $report $title
  puts $report [format "  slack %8.3f" [get_property $path_end slack]]
  puts $report "  from  [get_full_name $start] ([expr {$start_clock eq "" ? "unclocked" : [get_name $start_clock]}])"
  puts $report "  to    [get_full_name $end] ([expr {$end_clock eq "" ? "unclocked" : [get_name $end_clock]}])"

  set stages {}
  set previous ""
  set count 0
  set points [get_property $path_end points]
  puts $report [format "  data leaves %.3f, arrives %.3f, required %.3f" [get_property [lindex $points 0] arrival] \
    [get_property [lindex $points end] arrival] [get_property [lindex $points end] required]]
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set kind [expr {[get_property $pin direction] eq "output" ? "cell" : "wire"}]
      lappend stages [list [expr {$arrival - $previous}] $kind [get_full_name $pin]]
    }
    set previous $arrival
    incr count
  }
  puts $report [format "  %d pins on the data path, largest stages:" $count]
  foreach stage [lrange [lsort -real -decreasing -index 0 $stages] 0 [expr {$stage_count - 1}]] {
    lassign $stage delay kind pin_name
    set pin [get_pins $pin_name]
    puts $report [format "    %7.3f  %-4s %s" $delay $kind [expr {$kind eq "cell" ? [cell_name $pin] : $pin_name}]]
  }
  puts $report ""
}

proc worst_of {path_ends} {
  set worst ""
  foreach path_end $path_ends {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

# WORST PATHS
foreach {delay label} {max setup min hold} {
  set groups [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  puts $report "[string toupper $label], worst slack of each path group and its end"
  foreach path_end $groups {
    set end_clock [get_property $path_end endpoint_clock]
    puts $report [format "  %-10s %8.3f  %s" [expr {$end_clock eq "" ? "unclocked" : [get_name $end_clock]}] \
      [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
  }
  puts $report ""
  write_path $report "Worst $label path" [worst_of $groups]
  report_checks -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(PATH_REPORT).$label
}

# The BIST controller's registers and the macros' BIST pins, the logic that
# the bist mode adds to the functional paths
set bist_registers [get_cells -quiet u_core.u_mbist.*]
if {[llength $bist_registers] > 0} {
  set bist_paths [concat \
    [find_timing_paths -path_delay max -from $bist_registers -group_path_count 1] \
    [find_timing_paths -path_delay max -to $bist_registers -group_path_count 1] \
    [find_timing_paths -path_delay max -to [get_pins -quiet */A_BIST_*] -group_path_count 1]]
  write_path $report "Worst setup path through the BIST controller" [worst_of $bist_paths]
}

# CLOCK DEPTH
# Each register's clock path is walked up to the clock's port through the
# tree, and its cells are counted by kind. At a clock mux the input that
# leads to the port is followed.
proc cell_kind {master} {
  switch -glob $master {
    sg13g2_IOPad* { return pad }
    sg13g2_mux2_* { return mux }
    sg13g2_slgcp_* - sg13g2_lgcp_* { return gate }
    sg13g2_inv_* - sg13g2_buf_* - sg13g2_dlygate* - sg13g2_clkbuf_* - sg13g2_clkinv_* { return buffer }
    default { return other }
  }
}

proc clock_chain {net port} {
  global chain
  set name [$net getName]
  if {[info exists chain($name)]} {
    return $chain($name)
  }
  set chain($name) none
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      set chain($name) {}
      return {}
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return none
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set fanout [expr {[llength [$net getITerms]] - 1}]
  set stage [list [cell_kind $master] $master $fanout]
  set result none
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $pin in {S GATE SCE}} {
      continue
    }
    set above [clock_chain [$iterm getNet] $port]
    if {$above ne "none"} {
      set result [concat $above [list $stage]]
      break
    }
  }
  set chain($name) $result
  return $result
}

proc stats {values} {
  set values [lsort -real $values]
  return [list [llength $values] [lindex $values 0] [lindex $values end]]
}

puts $report "CLOCKS"
puts $report "Latency is the late arrival at each register's clock pin from the clock's own edge. Skew is the spread of latency among the registers that one edge clocks."
puts $report "A clock path is listed as cell/fanout from the port down, once for each depth."
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  set half [expr {[get_property $clock period] / 2.0}]
  array unset latency
  array unset depths
  array unset deepest
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock_name -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[string match sg13g2_*lgcp* [get_property [get_lib_cells -of_objects $cell] name]]} {
        continue
      }
      set arrivals {}
      foreach transition {rise fall} {
        set arrival [get_property $pin arrival_max_$transition]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
          lappend arrivals $arrival
        }
      }
      if {[llength $arrivals] == 0} {
        continue
      }
      if {$edge eq "rise"} {
        lappend latency($edge) [tcl::mathfunc::min {*}$arrivals]
      } else {
        lappend latency($edge) [expr {[tcl::mathfunc::max {*}$arrivals] - $half}]
      }

      set cells [clock_chain [[$block findITerm [get_full_name $pin]] getNet] $port]
      if {$cells eq "none"} {
        incr depths(open)
        continue
      }
      set depth [llength $cells]
      incr depths($depth)
      if {![info exists deepest($depth)]} {
        set deepest($depth) [list [get_full_name $pin] $cells]
      }
    }
  }
  if {[array size latency] == 0} {
    puts $report "\n$clock_name: no registers"
    continue
  }

  puts $report "\n$clock_name (from port $port)"
  puts $report [format "  %-6s %6s %8s %8s %8s" edge count min max skew]
  foreach edge {rise fall} {
    if {[info exists latency($edge)]} {
      lassign [stats $latency($edge)] count low high
      puts $report [format "  %-6s %6d %8.3f %8.3f %8.3f" $edge $count $low $high [expr {$high - $low}]]
    }
  }

  puts $report "  cells on the clock path, pad included: registers"
  foreach depth [lsort -dictionary [array names depths]] {
    puts $report [format "    %4s: %6d" $depth $depths($depth)]
  }
  foreach depth [lsort -integer [lsearch -all -inline -not [array names deepest] open]] {
    lassign $deepest($depth) pin_name cells
    array unset kinds
    foreach stage $cells {
      incr kinds([lindex $stage 0])
    }
    set parts {}
    foreach kind {pad buffer mux gate other} {
      if {[info exists kinds($kind)]} {
        lappend parts "$kinds($kind) $kind"
      }
    }
    puts $report "  depth $depth, e.g. $pin_name: [join $parts {, }]"
    puts $report "    [join [lmap stage $cells {format %s/%d [lindex $stage 1] [lindex $stage 2]}] { > }]"
  }
}

# TREE CELLS BY LOAD
# Buffers, inverters and delay cells of each clock's network, walked down
# from its port through pads, muxes, gates and tree cells, counted by the
# loads that each drives.
proc tree_output {inst} {
  foreach name {X Y GCLK p2c} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

puts $report "\nTREE CELLS BY LOAD"
puts $report [format "  %-10s %6s %6s %6s %6s %6s %6s" clock cells 1 2 3-7 8 gates]
foreach clock [all_clocks] {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    continue
  }
  array unset loads
  array set loads {1 0 2 0 3-7 0 8 0 more 0}
  set gates 0
  set seen {}
  set queue [list [$bterm getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [cell_kind [[$inst getMaster] getName]]
      set pin [[$iterm getMTerm] getName]
      if {$kind eq "other" || ($kind eq "mux" && $pin eq "S") || ($kind eq "gate" && $pin ne "CLK") || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      set output [tree_output $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      if {$kind eq "buffer"} {
        set count [llength [lsearch -all -inline [lmap load [[$output getNet] getITerms] {$load isInputSignal}] 1]]
        set bin [expr {$count <= 2 ? $count : ($count <= 7 ? "3-7" : ($count == 8 ? 8 : "more"))}]
        incr loads($bin)
      } elseif {$kind eq "gate"} {
        incr gates
      }
      lappend queue [$output getNet]
    }
  }
  set cells [expr {$loads(1) + $loads(2) + $loads(3-7) + $loads(8) + $loads(more)}]
  puts $report [format "  %-10s %6d %6d %6d %6d %6d %6d" [get_name $clock] $cells $loads(1) $loads(2) $loads(3-7) $loads(8) $gates]
  if {$loads(more) > 0} {
    puts $report "  [get_name $clock]: $loads(more) cells drive more than 8 loads"
  }
}
close $report
file rename -force $::env(PATH_REPORT).part $::env(PATH_REPORT)
puts "path report: $::env(PATH_REPORT)"
