# SETUP REPAIR AFTER DETAILED PLACEMENT
# Setup is repaired here on placement parasitics, so that the placed figure is the one the clock
# tree stage starts from. The stage's report is then written again.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_metrics 3 "detailed place" true false
