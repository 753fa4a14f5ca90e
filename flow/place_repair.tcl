# setup repair on the placed design, before the clock tree
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 10 -verbose
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
