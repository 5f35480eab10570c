source $::env(CLOCK_TREE_TCL)

# PORT BUDGETS AFTER THE TREE
# The SDC counts port delays from the mean arrival of the tree, so it is read
# again once the tree exists, and timing is repaired against it.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
