# SLACK SUMMARY
# Worst slack and total negative slack for setup and hold, then the worst endpoints
# of each corner. The global-route, final and ECO reports all start with it.
proc write_slack_summary {file} {
    report_worst_slack -max -digits 1 > $file
    report_tns -max -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_tns -min -digits 1 >> $file
    foreach corner {slow fast} {
        report_checks -path_delay min_max -scenes $corner -format end -group_path_count 10 >> $file
    }
}
