# SETUP MARGIN AT GLOBAL ROUTE
# The repair after global routing works to 45 ps of setup slack, and the earlier
# stages to 0. In run R10 the write-merge paths into the data macros lost a median
# of 39 ps and up to 74 ps from this estimate to extraction: the router adds jog vias
# on the 77-load select net and the channel wires see more coupling than average.
# Per-layer RC against the extraction is not the cause; fitted values made the
# estimate more optimistic still.
set ::env(SETUP_SLACK_MARGIN) 45

# SCAN-LINK HOLD MARGIN
# As after the tree, the stage's repair leaves the links into SI pins alone, and the
# post-route hook repairs them to 10 ps.
set ::scan_inputs [get_pins -quiet */SI]
if {![llength $::scan_inputs]} {
    error "no SI pins found for the scan-link hold margin"
}
set_false_path -hold -to $::scan_inputs
