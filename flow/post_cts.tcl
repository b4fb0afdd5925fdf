# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean clock arrival, which exists only once the tree
# is built. The SDC is sourced again, then setup and hold are repaired.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
