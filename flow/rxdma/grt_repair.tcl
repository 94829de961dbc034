# Design and setup repair on the global route's parasitics

# Nets with pins in a macro channel leave by a channel end, and the
# placement estimate cannot see those detours. The repair runs here on the
# router's own estimate. Hold is left as the tree's repair made it: with the
# tag channel over by a few tiles, every hold move made the router search
# the channel again, and run 39's hold repair had not finished after 40
# minutes.
estimate_parasitics -global_routing
repair_design -verbose
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) -verbose

# Legalize and route the nets that moved
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
