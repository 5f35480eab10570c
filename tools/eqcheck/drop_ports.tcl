# Turns output ports of the netlist's top into internal wires, so that the
# scan outputs of a stitched netlist are left out of the comparison.
set names $argv
set text [read stdin]

# HEADER PORT LIST
if {![regexp -indices {module\s+emerald_chip\s*\(([^;]*)\)\s*;} $text whole ports]} {
  puts stderr "drop_ports: no emerald_chip header found"
  exit 1
}
set kept {}
set dropped 0
foreach port [split [string range $text {*}$ports] ,] {
  if {[string trim $port] in $names} {
    incr dropped
  } else {
    lappend kept [string trim $port]
  }
}
if {$dropped != [llength $names]} {
  puts stderr "drop_ports: found $dropped of the ports $names"
  exit 1
}
set text [string replace $text {*}$ports [join $kept ",\n    "]]

# DECLARATIONS
foreach name $names {
  set pattern "(\n\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[0-9\]+:\[0-9\]+\\\]\\s*)?)\\\\?$name\\s*;"
  if {![regsub $pattern $text "\\1wire\\2$name;" text]} {
    puts stderr "drop_ports: no output declaration of $name"
    exit 1
  }
}
puts -nonewline $text
