source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/5_route.odb

# ROUTED WIRES
# A session of its own, since extraction drops the router's patches from the
# database that it reads.
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) {*}[env_var_or_empty TOOL_EXTRACT_ARGS]
write_spef $::env(RESULTS_DIR)/5_4_eco.spef

source [file join [file dirname [info script]] spef_corners.tcl]
foreach {corner scale} $::env(EXTRACTION_SPREAD) {
  corner_spef $::env(RESULTS_DIR)/5_4_eco.spef $::env(RESULTS_DIR)/5_4_eco_$corner.spef $scale
}
