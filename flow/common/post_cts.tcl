# PORT BUDGETS AGAINST THE TREE
# The port delays count from the mean arrival at the registers, which exists
# only now, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(PARTITION_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
