# PORT BUDGETS FROM THE TREE
# The port budgets count from the mean clock arrival at the registers, which exists only once
# the tree is built, so the SDC is read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
estimate_parasitics -placement
