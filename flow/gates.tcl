source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PLACED_ODB)
set failures {}

# CONSTRAINTS
# The flow's own SDC, read afresh, must match every object that it names and
# leave no endpoint unconstrained.
with_output_to_variable sdc_messages {read_sdc $::env(FLOW_SDC)}
puts $sdc_messages
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|does nothing} $line]} {
    lappend failures "constraint: $line"
  }
}
with_output_to_variable setup_messages {check_setup -unconstrained_endpoints}
puts $setup_messages
if {[regexp {There are (\d+) unconstrained endpoints} $setup_messages -> count] && $count > 0} {
  lappend failures "$count unconstrained endpoints"
}

# MACROS AND CELLS
set violations [check_placement -verbose]
if {$violations ne "" && $violations != 0} {
  lappend failures "placement: $violations violations"
}
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] outside the core"
  }
  if {![$inst isFixed]} {
    lappend failures "macro [$inst getName] not fixed"
  }
}

# SUPPLIES
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply $net: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  utl::error FLW 930 "[llength $failures] flow checks failed on the placed design."
}
puts "Flow checks passed on the placed design."
