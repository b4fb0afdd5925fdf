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

set summary $::env(REPORTS_DIR)/6_final_slack.rpt
report_worst_slack -max -digits 1 > $summary
report_tns -max -digits 1 >> $summary
report_worst_slack -min -digits 1 >> $summary
report_tns -min -digits 1 >> $summary
foreach corner {slow fast} {
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 10 >> $summary
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
