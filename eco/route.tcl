source $::env(SCRIPTS_DIR)/util.tcl

# DATABASE
read_db $::env(ECO_EDIT_DB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] .. flow routing_layers.tcl]

# LAYERS OF THE ROUTED NETS
# Each rerouted net is held to the lower signal layers where it can, so that
# fewer masks change. A net that reached an upper layer before may use it
# again.
set touched {}
set listing [open $::env(ECO_TOUCHED)]
foreach line [split [read $listing] "\n"] {
  if {$line ne ""} {
    lappend touched [lindex [split $line "\t"] 0]
  }
}
close $listing
if {[env_var_exists_and_non_empty TOOL_NET_LAYERS]} {
  eval $::env(TOOL_NET_LAYERS) $::env(ECO_LAYERS) [list $touched]
}

# GLOBAL ROUTE
global_route -start_incremental
global_route -end_incremental
write_db $::env(ECO_GROUTE_DB)

# DETAILED ROUTE
# No cell may be added, so antennas are cured by jumpers alone.
detailed_route -output_drc $::env(ECO_REPORTS)/eco_drc.rpt -verbose 1 {*}[env_var_or_empty TOOL_ECO_ROUTE_ARGS]
check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.log
write_db $::env(ECO_ROUTE_DB)
