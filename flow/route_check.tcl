# ROUTER VIOLATIONS
# The router leaves its remaining markers in the DRC report. Any marker stops the flow
# here, ahead of fill and the final database.
set drc_report [expr {[info exists ::env(DRC_REPORT)] ? $::env(DRC_REPORT) : "$::env(REPORTS_DIR)/5_route_drc.rpt"}]
if {![file exists $drc_report]} {
    error "no DRC report at $drc_report"
}
set channel [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
if {$markers > 0} {
    error "detailed routing left $markers violations, see $drc_report"
}
utl::info FLW 920 "Detailed routing left no violations."
