# DESIGN AND TIMING
# One mode and one corner a session, as the sign-off times them
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ENABLE_DB)
set ::clock_tree_built 1
read_sdc $::env(ENABLE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(ENABLE_SPEF)

set block [ord::get_db_block]
set mode $::env(ENABLE_MODE)
set corner $::env(CORNERS)

# SLEEP GATES
# A clock gate on a clock mux's output whose tree, through buffers,
# inverters and delay cells, clocks further gates
proc clocks_gates {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      return 1
    }
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [clocks_gates [$output getNet]]} {
          return 1
        }
      }
    }
  }
  return 0
}

set sleep_gates {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]] || [[$inst findITerm GCLK] getNet] eq "NULL"
      || [[$inst findITerm CLK] getNet] eq "NULL"} {
    continue
  }
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_mux2_* [[[$driver getInst] getMaster] getName]]
      && [clocks_gates [[$inst findITerm GCLK] getNet]]} {
    lappend sleep_gates $inst
  }
}

# ENABLE PATHS
# Worst setup and hold path into each sleep gate's enable, with the clock
# arrivals at its two ends
proc clock_arrival {pin_name} {
  set pin [get_pins $pin_name]
  return [format %.3f [get_property $pin arrival_max_rise]]
}

set lines {}
foreach gate $sleep_gates {
  foreach {delay check} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $delay -to [get_pins [$gate getName]/GATE] -group_path_count 1] 0]
    if {$path eq ""} {
      utl::error FLW 960 "No $check path to [$gate getName]/GATE in $mode at $corner."
    }
    set start [get_full_name [get_property $path startpoint]]
    set launch "-"
    if {[regexp {^(.*)/[^/]+$} $start -> launch_name] && [$block findInst $launch_name] ne "NULL"} {
      set launch [clock_arrival $launch_name/CLK]
    }
    lappend lines [format "%-8s %-5s %-5s %8.3f  %-42s %7s %7s  %s" $mode $corner $check [get_property $path slack] \
      $start $launch [clock_arrival [$gate getName]/CLK] [$gate getName]]
  }
}
if {[llength $lines] == 0} {
  utl::error FLW 961 "No sleep gate found in $mode at $corner."
}

set report [open $::env(ENABLE_REPORT) w]
puts $report [format "%-8s %-5s %-5s %8s  %-42s %7s %7s  %s" mode corner check slack from "from at" "gate at" gate]
puts $report [join $lines "\n"]
close $report
