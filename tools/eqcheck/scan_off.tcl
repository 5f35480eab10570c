# Takes scan out of a netlist for the functional comparison. Each word is an
# output port to remove (scan_out), or INSTANCE/PIN=VALUE for a pad output
# to hold. The equivalence check treats pads as boxes, so a constant on the
# scan_en port would not pass its pad.
set outputs {}
set holds {}
foreach word $argv {
  if {[regexp {^([^/=]+)/(\w+)=([01])$} $word -> instance pin value]} {
    lappend holds $instance $pin $value
  } else {
    lappend outputs $word
  }
}
set text [read stdin]

proc fail {message} {
  puts stderr "scan_off: $message"
  exit 1
}

# HEADER PORT LIST
if {[llength $outputs]} {
  if {![regexp -indices {module\s+emerald_chip\s*\(([^;]*)\)\s*;} $text whole ports]} {
    fail "no emerald_chip header found"
  }
  set kept {}
  set dropped 0
  foreach port [split [string range $text {*}$ports] ,] {
    if {[string trim $port] in $outputs} {
      incr dropped
    } else {
      lappend kept [string trim $port]
    }
  }
  if {$dropped != [llength $outputs]} {
    fail "found $dropped of the ports $outputs"
  }
  set text [string replace $text {*}$ports [join $kept ",\n    "]]
}

# PORT DECLARATIONS
foreach name $outputs {
  set pattern "(\n\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[0-9\]+:\[0-9\]+\\\]\\s*)?)\\\\?$name\\s*;"
  if {![regsub $pattern $text "\\1wire\\2$name;" text]} {
    fail "no output declaration of $name"
  }
}

# CELLS ON THE REMOVED PORTS
# Bond pads, which touch nothing else, go. The output pads stay in the
# comparison but are fed 0, as the RTL feeds them.
set statements {}
set held_nets {}
foreach statement [split $text \;] {
  set other_nets {}
  set on_outputs 0
  foreach {match net} [regexp -all -inline -indices {\.\w+\s*\(\s*([^()]*?)\s*\)} $statement] {
    regsub {\s*\[[0-9]+\]$} [string trimleft [string range $statement {*}$net] \\] {} base
    if {$base in $outputs} {
      incr on_outputs
    } else {
      lappend other_nets $net
    }
  }
  if {$on_outputs && ![llength $other_nets]} {
    continue
  }
  if {$on_outputs} {
    foreach net [lreverse $other_nets] {
      set statement [string replace $statement {*}$net "1'b0"]
    }
  }

  # HELD PAD OUTPUTS
  foreach {instance pin value} $holds {
    set pattern "^\\s*\\w+\\s+\\\\?[string map {. \\. [ \\[ ] \\]} $instance]\\s*\\("
    if {![regexp $pattern $statement]} continue
    if {![regexp -indices "\\.$pin\\s*\\(\\s*(\[^()\]*?)\\s*\\)" $statement whole net]} {
      fail "$instance has no pin $pin"
    }
    lappend held_nets [string range $statement {*}$net] $value
    set statement [string replace $statement {*}$net ""]
  }
  lappend statements $statement
}
set text [join $statements \;]
if {[llength $held_nets] != [llength $holds] / 3 * 2} {
  fail "found [expr {[llength $held_nets] / 2}] of [expr {[llength $holds] / 3}] held pins"
}

# CONSTANTS FOR THE HELD NETS
set assigns {}
foreach {net value} $held_nets {
  lappend assigns "  assign $net = 1'b$value;"
}
set end [string last endmodule $text]
if {$end < 0} {
  fail "no endmodule found"
}
puts -nonewline [string replace $text $end $end+8 "[join $assigns \n]\nendmodule"]
