source $::env(SCRIPTS_DIR)/util.tcl

# DATABASE
read_db $::env(ECO_EDIT_DB)
source [file join [file dirname [info script]] .. flow routing_layers.tcl]

# LAYERS OF THE ROUTED NETS
# Each touched net is held to the lowest signal layers (ECO_LAYERS), or up
# to the highest layer that its wire used before, so that a net which keeps
# its wire is not routed anew and fewer masks change.
set low_layers [split $::env(ECO_LAYERS) -]
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set ranges [dict create]
set listing [open $::env(ECO_TOUCHED)]
foreach line [split [read $listing] "\n"] {
  lassign [split $line "\t"] name layers
  if {$name eq ""} {
    continue
  }
  set top [lindex $low_layers 1]
  foreach layer [split $layers ,] {
    if {[lsearch $signal_layers $layer] > [lsearch $signal_layers $top]} {
      set top $layer
    }
  }
  dict lappend ranges "[lindex $low_layers 0]-$top" $name
}
close $listing
dict for {range names} $ranges {
  puts "ECO: [llength $names] nets on $range"
  eval $::env(TOOL_NET_LAYERS) $range [list $names]
}

# GLOBAL ROUTE
global_route -start_incremental
global_route -end_incremental
write_db $::env(ECO_GROUTE_DB)

# DETAILED ROUTE
# No cell may be added, so antennas are cured by jumpers alone. The step
# fails on a violation that the router leaves.
set drc_report $::env(ECO_REPORTS)/eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1 {*}[env_var_or_empty TOOL_ECO_ROUTE_ARGS]
if {[file size $drc_report] > 0} {
  error "detailed routing left violations, see $drc_report"
}
set antennas [check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.log]
if {$antennas > 0} {
  error "$antennas antenna violations after routing"
}
write_db $::env(ECO_ROUTE_DB)
