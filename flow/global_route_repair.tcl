# TIMING REPAIR ON THE GLOBAL ROUTES
# The flow's own repair at this step (off with SKIP_INCREMENTAL_REPAIR) runs
# a design repair ahead of the timing repair. On the global routes of
# release 1.6 the timer finds no slew, load or fanout miss there but at the
# pads, which carry the board's load and are not repaired, and yet that
# design repair split 3,135 nets with a buffer each, 22,070 um2 or 0.45
# points of core utilization (runs/022). Slew, load and fanout are repaired
# at placement and, on extracted wires, in the routed design's ECO. Here
# only setup and hold are repaired, as the flow does after its design
# repair, and the cells it adds are legalized and their nets routed again.
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing

# The misses that remain on the global routes, for the record; the ECO
# repairs those that extraction confirms.
report_check_types -max_slew -max_capacitance -max_fanout -violators

source [file join [file dirname [info script]] antennas.tcl]
