# B1: the starvation cap at four losses, made metal-only on the routed layout of B0.
# eco-src-b1 writes the patched sources and their design.json, and make
# eco-layout-b1 the flow variant b1. The patch builds the changed next-state logic
# from the spare gates beside the arbiter and rewires pins, with no cell added,
# removed, moved or resized. The netlist right after the patch stands as
# files.synth, and rtl proves the final netlist against the patched RTL.
include = ["signoff/hmb_engine.limits.toml", "signoff/hmb_engine.common.toml"]
design = "build/eco/b1/design.json"

[files]
synth = "build/flow/results/asap7/hmb_engine/b1/6_eco_patched.v"
odb = "build/flow/results/asap7/hmb_engine/b1/6_final.odb"
gds = "build/flow/results/asap7/hmb_engine/b1/6_final.gds"

# Every cell of B0, fill included, keeps its master and place: only wiring changes.
[frozen]
start = "build/flow/results/asap7/hmb_engine/b0/6_final.odb"
keep = ["base_layers", "clock_tree", "placement", "pins", "pin_order", "outline", "ports"]

# METAL-ONLY
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

# B1's hand-off views, kept in views/b1 as generated files (make views VIEWS_REVISION=b1).
[[rebuilt]]
committed = "views/b1/hmb_engine.lef"
built = "build/views/b1/hmb_engine.lef"

[[rebuilt]]
committed = "views/b1/hmb_engine_b1_ss.lib"
built = "build/views/b1/hmb_engine_b1_ss.lib"

[[rebuilt]]
committed = "views/b1/hmb_engine_b1_tt.lib"
built = "build/views/b1/hmb_engine_b1_tt.lib"

[[rebuilt]]
committed = "views/b1/hmb_engine_b1_ff.lib"
built = "build/views/b1/hmb_engine_b1_ff.lib"
