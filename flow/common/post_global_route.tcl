# SCAN LINKS WITHIN A CLOCK LEAF
unset_path_exceptions -hold -to $::leaf_links
report_worst_slack -min
