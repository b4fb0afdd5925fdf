# TIMING AT GLOBAL ROUTE
set reports $::env(REPORTS_DIR)
set summary $reports/5_global_route_slack.rpt
report_worst_slack -max -digits 1 > $summary
report_tns -max -digits 1 >> $summary
report_worst_slack -min -digits 1 >> $summary
report_tns -min -digits 1 >> $summary
foreach corner {slow fast} {
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 10 >> $summary
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/5_global_route_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_global_route_drv.rpt
