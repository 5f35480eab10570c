# SETUP REPAIR AT PLACEMENT
# Repair setup on the legal placement so that the tree starts from it, then
# legalize the cells that the repair added or resized.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
check_placement
