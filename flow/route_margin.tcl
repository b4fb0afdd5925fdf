# SETUP MARGIN AT GLOBAL ROUTE
# The repair after global routing works to 45 ps of setup slack, and the earlier
# stages to 0. In run R10 the write-merge paths into the data macros lost a median
# of 39 ps and up to 74 ps from this estimate to extraction: the router adds jog vias
# on the 77-load select net and the channel wires see more coupling than average.
# Per-layer RC against the extraction is not the cause; fitted values made the
# estimate more optimistic still.
set ::env(SETUP_SLACK_MARGIN) 45
