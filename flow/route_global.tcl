# TIMING AT GLOBAL ROUTE
set reports $::env(REPORTS_DIR)
source $::env(FLOW_DIR)/slack_summary.tcl
write_slack_summary $reports/5_global_route_slack.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/5_global_route_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_global_route_drv.rpt
