# TIMING REPAIR ON THE GLOBAL ROUTES
# The flow's own repair at this step (off with SKIP_INCREMENTAL_REPAIR)
# runs a design repair ahead of the timing repair, and that design repair
# buffers thousands of nets on which the timer finds no slew, load or
# fanout miss, at some 0.45 points of core utilization (runs/022). Slew,
# load and fanout are repaired at placement and, on extracted wires, in the
# routed design's ECO. Here only setup and hold are repaired, and the cells
# that this adds are legalized and their nets routed again.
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
