set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROOT GATES
# Each domain's root is the output of its clock mux, found from the clock
# port through its pad. The clock gates on that net move beside the mux, so
# that they sit ahead of the tree and the tree is built below them.
foreach port {clk_core clk_io spi_sclk} {
  set mux ""
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set core_side [[$iterm getInst] findITerm p2c]
    if {$core_side eq "NULL"} {
      continue
    }
    foreach load [[$core_side getNet] getITerms] {
      if {[$load isInputSignal] && [string match sg13g2_mux2_* [[[$load getInst] getMaster] getName]]} {
        set mux [$load getInst]
      }
    }
  }
  if {$mux eq ""} {
    utl::error FLW 940 "No clock mux behind the $port pad."
  }

  lassign [$mux getLocation] x y
  set moved 0
  foreach load [[[$mux findITerm X] getNet] getITerms] {
    set gate [$load getInst]
    if {[[$gate getMaster] getName] eq "sg13g2_slgcp_1" && [[$load getMTerm] getName] eq "CLK"} {
      $gate setLocation [expr {$x + ($moved % 4) * round(12 * $dbu)}] [expr {$y + ($moved / 4 + 1) * round(3.78 * $dbu)}]
      incr moved
    }
  }
  puts "Clock root $port: [$mux getName], $moved root gates beside it"
}
detailed_placement

# TREES
# Every tree is built after the flow's own tree step, which keeps what
# stands: the functional clocks' trees are the project's own
# (clock_tree.tcl), and the flow's tree builder then makes the test clock's
# tree on its pad net. No pad net of a functional clock, which has its mux
# as its one load, gets a tree.
set ::env(CTS_BASE_ARGS) $::env(CTS_ARGS)
set ::env(CTS_ARGS) -keep_tree
