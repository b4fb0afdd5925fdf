# SCAN-LINK HOLD
# The guides were written before this hook, so they are written again after the
# repair and the incremental route of the nets that it changed.
unset_path_exceptions -hold -to $::scan_inputs
global_route -start_incremental
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

# TIMING AT GLOBAL ROUTE
set reports $::env(REPORTS_DIR)
source $::env(FLOW_DIR)/slack_summary.tcl
write_slack_summary $reports/5_global_route_slack.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/5_global_route_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_global_route_drv.rpt
