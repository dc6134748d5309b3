# repair against the built tree
# Port budgets count from the clock's mean arrival at the registers, which the
# constraints read only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
