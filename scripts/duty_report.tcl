# DESIGN AND TIMING
# One mode at one corner a session, read as path_report.tcl reads it. Each
# high time of DUTY_HIGH (percent of the period) gets a report of its own.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DUTY_DB)
set ::clock_tree_built 1
read_sdc $::env(DUTY_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(DUTY_SPEF)

set mode $::env(DUTY_MODE)
set clock [get_clocks clk_core]
set period [get_property $clock period]
set source [get_full_name [get_property $clock sources]]

# EDGE PAIRS
# Launch edge and capture edge of clk_core at its source, so that a register
# clocked through an inverting stage still counts by the edge it follows.
proc worst_path {delay launch capture {to ""}} {
  set clock [get_clocks clk_core]
  set options [list -${launch}_from $clock -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {$to eq ""} {
    lappend options -${capture}_to $clock
  } else {
    lappend options -to $to
  }
  set worst ""
  foreach path_end [find_timing_paths {*}$options] {
    set end_clock [get_property $path_end endpoint_clock]
    if {$to ne "" && ($end_clock eq "" || [get_name $end_clock] ne "clk_core")} {
      continue
    }
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

proc path_row {label path_end} {
  if {$path_end eq ""} {
    return [format "%-34s none" $label]
  }
  return [format "%-34s %8.3f  %s -> %s" $label [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# CLOCK PROPERTIES
# Figures that no waveform of clk_core can move: the full-cycle rising-edge
# paths, which carry its latency, uncertainty and derates, the bounded
# crossings to the other clocks, and the clocks themselves.
proc fixed_figures {} {
  set figures {}
  foreach clock [all_clocks] {
    lappend figures [list clock [get_name $clock] [get_property $clock period] \
      [get_full_name [get_property $clock sources]] [get_property $clock is_propagated] [get_property $clock is_generated]]
  }
  foreach delay {max min} {
    set path_end [worst_path $delay rise rise]
    lappend figures [list $delay rise-rise [format %.4f [get_property $path_end slack]]]
    foreach {from to} {clk_io clk_core clk_core clk_io spi_sclk clk_core clk_core spi_sclk} {
      set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -group_path_count 1]
      lappend figures [list $delay $from-$to [llength $paths] \
        [expr {[llength $paths] ? [format %.4f [get_property [lindex $paths 0] slack]] : ""}]]
    }
  }
  return $figures
}

set reference [fixed_figures]

# CLOCK GATE ENABLES
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_slgcp_*"] -filter "name == GATE"]
if {[llength $gate_enables] == 0} {
  error "no clock gate enable pins found"
}

# PULSE WIDTH
# The long form of the check names the clock and the opening edge of each
# pulse. A pulse opened by the rising edge of clk_core is its high phase,
# whatever sense the timer gives the register's own check (a falling-edge
# register calls its low phase high). The worst of each phase is kept, and a
# block that cannot be read stops the session.
proc pulse_width {} {
  with_output_to_variable text {report_check_types -min_pulse_width -verbose -digits 3 -max_count 1000000}
  set worst(high) ""
  set worst(low) ""
  set blocks 0
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^Pin: (\S+)} $line -> pin]} {
      set clock ""
      set required ""
      set actual ""
      incr blocks
    } elseif {$pin ne "" && $clock eq "" && [regexp {clock (\S+) \((rise|fall) edge\)} $line -> clock edge]} {
      set phase [expr {$edge eq "rise" ? "high" : "low"}]
    } elseif {[regexp {^\s*([-0-9.]+)\s+required pulse width \((high|low)\)} $line -> required]} {
    } elseif {[regexp {^\s*([-0-9.]+)\s+actual pulse width} $line -> actual]} {
    } elseif {[regexp {^\s*([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
      if {$pin eq "" || $clock eq "" || $required eq "" || $actual eq ""} {
        error "pulse width check of $pin not read"
      }
      if {$clock eq "clk_core" && ($worst($phase) eq "" || $slack < [lindex $worst($phase) 0])} {
        set worst($phase) [list $slack $required $actual $pin]
      }
      set pin ""
      incr blocks -1
    }
  }
  if {$blocks != 0} {
    error "$blocks pulse width checks not read"
  }
  return [list $worst(high) $worst(low)]
}

# ENDPOINT SLACKS
# Given DUTY_ENDPOINTS, each high time also gets a TSV of the worst late and
# early path into every endpoint. The launch edge is the clk_core edge at the
# source that the worst path starts from, found by matching its slack against
# the rise-launched and fall-launched paths to the same endpoint.
set write_endpoints [expr {[info exists ::env(DUTY_ENDPOINTS)] && $::env(DUTY_ENDPOINTS) ne ""}]

proc cell_type {pin} {
  global cell_types
  if {![info exists cell_types($pin)]} {
    set cell [get_cells -quiet -of_objects [get_pins -quiet $pin]]
    set cell_types($pin) [expr {[llength $cell] ? [get_property $cell ref_name] : "port"}]
  }
  return $cell_types($pin)
}

proc clock_name {clock} {
  return [expr {$clock eq "" ? "-" : [get_name $clock]}]
}

proc endpoint_rows {delay} {
  set clock [get_clocks clk_core]
  set options [list -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1]
  foreach edge {rise fall} {
    foreach path_end [find_timing_paths {*}$options -${edge}_from $clock] {
      set launched([get_full_name [get_property $path_end endpoint]],$edge) [get_property $path_end slack]
    }
  }
  set rows {}
  foreach path_end [find_timing_paths {*}$options] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set startpoint [get_full_name [get_property $path_end startpoint]]
    set slack [get_property $path_end slack]
    set start_clock [clock_name [get_property $path_end startpoint_clock]]
    set end_clock [clock_name [get_property $path_end endpoint_clock]]

    set launch -
    if {$start_clock eq "clk_core"} {
      foreach edge {rise fall} {
        if {$launch eq "-" && [info exists launched($endpoint,$edge)] && abs($launched($endpoint,$edge) - $slack) < 1e-6} {
          set launch $edge
        }
      }
      if {$launch eq "-"} {
        error "launch edge of the path $startpoint -> $endpoint not found"
      }
    }

    set capture -
    if {$end_clock ne "-"} {
      set target [$path_end target_clk_edge]
      set capture [dict get {^ rise v fall} [$target transition]]
    }

    lappend rows [join [list $delay [string map {" " _} [$path_end check_role]] [format %.6f $slack] \
      $start_clock $launch $end_clock $capture [cell_type $startpoint] [cell_type $endpoint] $startpoint $endpoint] \t]
  }
  return $rows
}

# DUTY CYCLES
foreach high $::env(DUTY_HIGH) {
  set report_name [file join $::env(DUTY_REPORT_DIR) duty_${mode}_${high}.txt]
  file delete $report_name
  set high_time [expr {$period * $high / 100.0}]

  # The board's clock: rising at 0 and falling after the high time, both at
  # the clk_core pad. The redefinition keeps every constraint that names the
  # clock, which the check below confirms by timing.
  create_clock -name clk_core -period $period -waveform [list 0 $high_time] [get_ports $source]

  set figures [fixed_figures]
  set changed {}
  foreach before $reference after $figures {
    if {$before ne $after} {
      lappend changed "$before became $after"
    }
  }

  set report [open $report_name.part w]
  puts $report "Duty cycle of clk_core in $mode at corner $::env(CORNERS), [file tail $::env(DUTY_DB)], parasitics [file tail $::env(DUTY_SPEF)]"
  puts $report [format "high time %.1f%% (%.4f ns of %.3f ns at the %s pad)" $high $high_time $period $source]
  puts $report "Times in ns, derates and uncertainty included.\n"

  puts $report "CLOCK"
  if {[llength $changed] == 0} {
    puts $report "kept: latency, uncertainty, exceptions, groups and clocks as in the mode's constraints"
    puts $report "generated clocks: [llength [lsearch -all -index 5 -exact [lsearch -all -inline -index 0 $figures clock] 1]]"
  } else {
    foreach line $changed {
      puts $report "changed: $line"
    }
  }
  puts $report ""

  puts $report "SETUP"
  puts $report [path_row "half cycle, rise to fall" [worst_path max rise fall]]
  puts $report [path_row "half cycle, fall to rise" [worst_path max fall rise]]
  puts $report [path_row "gate enable, fall to rise" [worst_path max fall rise $gate_enables]]
  puts $report [path_row "full cycle, rise to rise" [worst_path max rise rise]]
  puts $report [path_row "full cycle, fall to fall" [worst_path max fall fall]]
  puts $report ""

  puts $report "HOLD"
  puts $report [path_row "half cycle, rise to fall" [worst_path min rise fall]]
  puts $report [path_row "half cycle, fall to rise" [worst_path min fall rise]]
  puts $report [path_row "gate enable, fall to rise" [worst_path min fall rise $gate_enables]]
  puts $report [path_row "full cycle, rise to rise" [worst_path min rise rise]]
  puts $report [path_row "full cycle, fall to fall" [worst_path min fall fall]]
  puts $report ""

  puts $report "PULSE WIDTH"
  foreach phase {high low} worst [pulse_width] {
    if {$worst eq ""} {
      puts $report [format "%-34s none" "$phase phase"]
    } else {
      lassign $worst slack required actual pin
      puts $report [format "%-34s %8.3f  %s (required %.3f, actual %.3f)" "$phase phase" $slack $pin $required $actual]
    }
  }
  close $report
  file rename -force $report_name.part $report_name
  puts "duty report: $report_name"

  if {$write_endpoints} {
    set table_name [file join $::env(DUTY_REPORT_DIR) duty_${mode}_${high}_endpoints.tsv]
    file delete $table_name
    set table [open $table_name.part w]
    puts $table [format "# mode %s corner %s high %.1f period %.3f" $mode $::env(CORNERS) $high $period]
    puts $table [join {delay check slack start_clock launch end_clock capture start_cell end_cell startpoint endpoint} \t]
    foreach delay {max min} {
      foreach row [endpoint_rows $delay] {
        puts $table $row
      }
    }
    close $table
    file rename -force $table_name.part $table_name
    puts "endpoint slacks: $table_name"
  }
}
