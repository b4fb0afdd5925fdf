# SETUP REPAIR AT PLACEMENT
# The stock flow leaves setup to the clock tree stage. Repairing here, with ideal
# clocks, shows early whether the RTL holds 1 GHz and keeps the tree stage short.
# The new buffers and sizes can break the slew limit again, so the electrical
# repair follows.
estimate_parasitics -placement
repair_timing_helper -setup
repair_design_helper
detailed_placement
optimize_mirroring
utl::info FLW 900 "Placement violations after repair: [check_placement -verbose]."
estimate_parasitics -placement

# REPORTS
set reports $::env(REPORTS_DIR)
report_worst_slack -max -digits 1 > $reports/3_repair_slack.rpt
report_tns -digits 1 >> $reports/3_repair_slack.rpt
report_worst_slack -min -digits 1 >> $reports/3_repair_slack.rpt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/3_repair_paths.rpt
report_checks -path_delay max -slack_max 50 -group_path_count 100000 -endpoint_path_count 1 \
    -format end > $reports/3_repair_near.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_repair_drv.rpt
