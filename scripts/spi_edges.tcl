set root $::env(SPI_EDGES_ROOT)
set mode $::env(SPI_EDGES_MODE)
set out $::env(SPI_EDGES_OUT)
set high_least 45.0
set high_most 55.0
set failures {}

# CHIP PORTS
# The constraints need only the chip's ports, so they are read onto an empty
# module with the ports of the RTL top.
set rtl [open $::env(SPI_EDGES_RTL)]
set declarations {}
foreach line [split [read $rtl] \n] {
  if {[regexp {^\s*(input|output)\s+wire\s+(\[\d+:\d+\]\s+)?(\w+)\s*,?\s*$} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
  }
}
close $rtl
if {[llength $declarations] < 10} {
  error "only [llength $declarations] ports read from $::env(SPI_EDGES_RTL)"
}
set names [lmap declaration $declarations {string trimright [lindex $declaration end] ";"}]
set stub [file join $out emerald_chip_ports.v]
set file [open $stub w]
puts $file "module emerald_chip ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "endmodule"
close $file

read_liberty $::env(SPI_EDGES_LIB)
read_verilog $stub
link_design emerald_chip

# CONSTRAINTS AS READ
cd $root
read_sdc constraints/emerald_$mode.sdc
set written [file join $out emerald_${mode}_read.sdc]
write_sdc -no_timestamp $written
set file [open $written]
set text [string map [list "\\\n" " "] [read $file]]
close $file

set period ""
set uncertainty(setup) ""
set uncertainty(hold) ""
foreach line [split $text \n] {
  if {[regexp {^create_clock -name spi_sclk -period (\S+) (-waveform \{(\S+) (\S+)\} )?\[} $line -> period waveform rise fall]} {
    # The timer leaves out a 50% waveform
    if {$waveform eq ""} {
      set rise 0.0
      set fall [expr {$period / 2.0}]
    }
  } elseif {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) spi_sclk$} $line -> check value]} {
    set uncertainty($check) $value
  } elseif {[regexp {^set_clock_uncertainty -(rise|fall)_from \[get_clocks \{spi_sclk\}\] -(rise|fall)_to \[get_clocks \{spi_sclk\}\]\s+(-setup|-hold)? ?(\S+)$} \
               $line -> from to check value]} {
    foreach role [expr {$check eq "" ? {setup hold} : [string range $check 1 end]}] {
      set pair($from,$to,$role) $value
    }
  } elseif {[regexp {^set_input_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)\[get_ports \{(spi_mosi|spi_cs_n)\}\]$} $line -> value clock options port]} {
    set edge [expr {[lsearch -exact $options -clock_fall] >= 0 ? "falling" : "rising"}]
    set sides [lmap side {max min} {expr {[lsearch -exact $options -$side] >= 0 ? $side : [continue]}}]
    if {[llength $sides] == 0} {
      set sides {max min}
    }
    foreach side $sides {
      lappend delays($port,$side) [list $value $clock $edge]
    }
  }
}

# REPORT
set report [open [file join $out spi_edges_$mode.rpt] w]
puts $report "SPI timing in $mode, constraints read back from the timer ($written)"
if {$period eq "" || $uncertainty(setup) eq "" || $uncertainty(hold) eq ""} {
  lappend failures "no spi_sclk clock with its own setup and hold uncertainty"
} else {
  puts $report [format "spi_sclk: period %.3f ns, rising at %.3f ns, falling at %.3f ns, uncertainty %.3f ns setup and %.3f ns hold" \
    $period $rise $fall $uncertainty(setup) $uncertainty(hold)]
}

# Input delays: every one of spi_mosi and spi_cs_n counts from the falling edge
foreach port {spi_mosi spi_cs_n} {
  foreach side {max min} {
    if {![info exists delays($port,$side)]} {
      lappend failures "$port has no $side input delay"
      continue
    }
    foreach delay $delays($port,$side) {
      lassign $delay value clock edge
      puts $report [format "%-8s %s input delay %.3f ns after the %s edge of %s" $port $side $value $edge $clock]
      if {$clock ne "spi_sclk" || $edge ne "falling"} {
        lappend failures "$port $side input delay counts from the $edge edge of $clock, not the falling edge of spi_sclk"
      }
    }
  }
}

# High time: each check between the two edges is timed at the end of the range
# where it is tightest. A larger setup uncertainty on a pair moves its launch
# edge later or its capture edge earlier, and a larger hold uncertainty does
# the reverse.
if {$period ne ""} {
  foreach {from to check worst} {fall rise setup most fall rise hold least rise fall setup least rise fall hold most} {
    set extra 0.0
    if {[info exists pair($from,$to,$check)]} {
      set extra [expr {$pair($from,$to,$check) - $uncertainty($check)}]
    }
    set sign [expr {($from eq "fall") == ($check eq "setup") ? 1 : -1}]
    set timed [expr {100.0 * ($fall - $rise + $sign * $extra) / $period}]
    set bound [set high_$worst]
    puts $report [format "%s to %s %s timed at a high time of %.1f%% (worst end %.1f%%)" $from $to $check $timed $bound]
    if {($worst eq "most" && $timed < $bound - 1e-6) || ($worst eq "least" && $timed > $bound + 1e-6)} {
      lappend failures [format "%s to %s %s timed at %.1f%% high time, inside the range %.0f%% to %.0f%%" \
        $from $to $check $timed $high_least $high_most]
    }
  }
}

foreach failure $failures {
  puts $report "FAIL  $failure"
}
puts $report [expr {[llength $failures] ? "FAIL" : "PASS"}]
close $report
exit [expr {[llength $failures] ? 1 : 0}]
