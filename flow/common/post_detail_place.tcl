# PLACEMENT TIMING REPAIR
# Setup is repaired on the legal placement, so that the placed database
# shows the timing that the tree starts from. Hold waits for the tree.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
