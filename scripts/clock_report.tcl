# DESIGN AND TIMING
# One corner at a time (CORNERS), since pin arrivals are taken as the worst
# over all corners that are loaded.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty CLOCK_SPEF]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set report [open $::env(CLOCK_REPORT) w]
puts $report "Clock tree at corner $::env(CORNERS), [file tail $::env(CLOCK_DB)], SDC [file tail $::env(CLOCK_SDC)], [expr {[env_var_exists_and_non_empty CLOCK_SPEF] ? "extracted" : "placement"}] parasitics"
puts $report "Latency is the late arrival at each clock pin from the clock's own edge, derates included.\n"

# OWNING GATE
# Each sink is charged to the first clock gate, clock mux or port above it,
# walking up through the buffers and inverters of the tree.
proc owner_of_net {net} {
  global owner
  set name [$net getName]
  if {[info exists owner($name)]} {
    return $owner($name)
  }
  set result "?"
  foreach bterm [$net getBTerms] {
    set result "port [$bterm getName]"
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} $master]} {
      set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
      set result [owner_of_net [$input getNet]]
    } else {
      set result [$inst getName]
    }
  }
  set owner($name) $result
  return $result
}

proc pin_kind {pin} {
  set cell [get_cells -of_objects $pin]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {[string match sg13g2_*lgcp* $master]} {
    return gate
  }
  if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] getType] eq "BLOCK"} {
    return macro
  }
  return flop
}

proc stats {values} {
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

# LATENCY BY CLOCK
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set half [expr {[get_property $clock period] / 2.0}]
  array unset latency
  array unset by_gate
  set slew_worst 0.0
  set slew_pin ""
  set earliest ""
  set latest ""
  foreach edge {rise fall} {
    set pins [all_registers -${edge}_clock $clock_name -clock_pins]
    foreach pin $pins {
      # The clock's rising edge reaches the pin first and its falling edge
      # half a period later, whichever way the pin itself turns.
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
        set arrival [tcl::mathfunc::min {*}$arrivals]
      } else {
        set arrival [expr {[tcl::mathfunc::max {*}$arrivals] - $half}]
      }
      set kind [pin_kind $pin]
      lappend latency($kind) $arrival
      if {$kind ne "gate"} {
        lappend latency(register) $arrival
        lappend latency($edge) $arrival
        set iterm [$block findITerm [get_full_name $pin]]
        lappend by_gate([owner_of_net [$iterm getNet]]) $arrival
        if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
          set earliest [list [get_full_name $pin] $arrival]
        }
        if {$latest eq "" || $arrival > [lindex $latest 1]} {
          set latest [list [get_full_name $pin] $arrival]
        }
      }
      set slew [get_property $pin slew_max_rise]
      if {$slew > $slew_worst} {
        set slew_worst $slew
        set slew_pin [get_full_name $pin]
      }
    }
  }
  if {![info exists latency(register)]} {
    puts $report "$clock_name: no registers\n"
    continue
  }

  puts $report "$clock_name"
  puts $report [format "  %-10s %6s %8s %8s %8s %8s" sinks count min mean max spread]
  foreach kind {register rise fall flop macro gate} {
    if {[info exists latency($kind)]} {
      lassign [stats $latency($kind)] count low mean high
      puts $report [format "  %-10s %6d %8.3f %8.3f %8.3f %8.3f" $kind $count $low $mean $high [expr {$high - $low}]]
    }
  }
  puts $report [format "  earliest register %.3f ns  %s" [lindex $earliest 1] [lindex $earliest 0]]
  puts $report [format "  latest register   %.3f ns  %s" [lindex $latest 1] [lindex $latest 0]]
  puts $report [format "  slowest clock pin edge %.3f ns  %s" $slew_worst $slew_pin]

  # Registers by the gate or root that clocks them, worst spread first
  set rows {}
  foreach gate [array names by_gate] {
    lassign [stats $by_gate($gate)] count low mean high
    lappend rows [list $gate $count $low $mean $high]
  }
  puts $report [format "  %-56s %6s %8s %8s %8s" "registers below" count min mean max]
  foreach row [lsort -real -decreasing -index 4 $rows] {
    puts $report [format "  %-56s %6d %8.3f %8.3f %8.3f" {*}$row]
  }
  puts $report ""
}
close $report
puts "clock report: $::env(CLOCK_REPORT)"
