# A0 with ECO1, the starvation cap of the arbiter: the first functional ECO, made on
# the routed A0 layout. eco-src-eco1 writes the patched sources and their design.json,
# and make eco-layout-eco1 the flow variant eco1. The patch copies the changed
# registers' cones from a synthesis of those sources into the A0 layout. The netlist
# right after the patch stands as files.synth, and rtl proves the final netlist
# against the patched RTL.
include = ["signoff/hmb_engine.limits.toml", "signoff/hmb_engine.common.toml"]
design = "build/eco/eco1/design.json"

[files]
synth = "build/flow/results/asap7/hmb_engine/eco1/6_eco_patched.v"
odb = "build/flow/results/asap7/hmb_engine/eco1/6_final.odb"
gds = "build/flow/results/asap7/hmb_engine/eco1/6_final.gds"

# Only the patch's new cells may stand anywhere; every cell of the A0 layout keeps its
# place, and the clock tree, pins and outline stay as they are.
[frozen]
start = "build/flow/results/asap7/hmb_engine/eco/6_final.odb"
keep = ["clock_tree", "placement", "pins", "pin_order", "outline", "ports"]
except = ["u_arbiter.loss_count*", "u_arbiter.win_pending*",
          "_61676_", "_61677_", "_61679_", "_61681_", "_61684_", "_61686_",
          "_61687_", "_61689_", "_61693_", "_61704_", "_76407_", "_76408_"]
reason = "the loss counters and pending-win flops of the starvation cap hang on existing clk leaves, and the twelve gates of the A0 request and parked-grant logic that the patch leaves without loads are removed"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300
