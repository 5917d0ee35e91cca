# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean clock arrival, which only exists once the tree is built,
# so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(TXBF_ROOT)/constraints/txbf_func.sdc
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
