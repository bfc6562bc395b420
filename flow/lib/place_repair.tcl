# setup repair on the legal placement, then legalize again
estimate_parasitics -placement
report_worst_slack -max
report_tns
repair_timing_helper -setup -skip_last_gasp
detailed_placement
global_connect
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
