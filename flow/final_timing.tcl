# TIMING ON EXTRACTED PARASITICS
# The stock report reads the SPEF once for both corners, which left fast-corner hold
# a few ps off sign-off. Each corner reads it on its own here.
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
    error "no extracted parasitics at $spef"
}
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

source $::env(FLOW_DIR)/slack_summary.tcl
set summary $::env(REPORTS_DIR)/6_final_slack.rpt
write_slack_summary $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
