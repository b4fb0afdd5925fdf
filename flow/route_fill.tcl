# FILL AHEAD OF THE ROUTER
# The decap cells carry M1 shapes inside the cell, which can break spacing to a via
# that the router has already dropped beside them. They are placed before detailed
# routing, so the router sees them, and the fill step after it finds no gap left.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
