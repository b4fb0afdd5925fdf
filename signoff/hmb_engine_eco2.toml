# B0: ECO2, the first-failure capture of the register block, made on the routed
# layout of ECO1. eco-src-eco2 writes the patched sources and their design.json, and
# make eco-layout-eco2 the flow variant b0. The patch copies the changed registers'
# cones from a synthesis of those sources into the ECO1 layout. The netlist right
# after the patch stands as files.synth, and rtl proves the final netlist against the
# patched RTL.
include = ["signoff/hmb_engine.limits.toml", "signoff/hmb_engine.common.toml"]
design = "build/eco/eco2/design.json"

[files]
synth = "build/flow/results/asap7/hmb_engine/b0/6_eco_patched.v"
odb = "build/flow/results/asap7/hmb_engine/b0/6_final.odb"
gds = "build/flow/results/asap7/hmb_engine/b0/6_final.gds"

# Only the patch's new cells may stand anywhere; every cell of the ECO1 layout keeps its
# place, and the clock tree, pins and outline stay as they are.
[frozen]
start = "build/flow/results/asap7/hmb_engine/eco1/6_final.odb"
keep = ["clock_tree", "placement", "pins", "pin_order", "outline", "ports"]
except = ["u_regs.first_fail_line*", "u_regs.first_fail_overflow*", "u_regs.first_fail_valid*",
          "u_integrity.check_done_line*",
          "_74266_", "_74267_", "_74268_", "_74322_", "_74323_", "_74324_",
          "_74328_", "_74329_", "_74330_", "_74331_", "_74332_", "_74333_",
          "_74334_", "_74335_", "_74336_", "_74340_", "_74341_", "_74342_",
          "_84175_", "_84176_", "_84177_"]
reason = "the 15 FIRST_FAIL capture flops (clk flops, read at the shared edge) and the 13 line flops beside the fill check result hang on existing clk leaves, and the 21 gates of the ECO1 register read select that the patch leaves without loads are removed"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300

# B0's hand-off views, kept in views/b0 as generated files (make views VIEWS_REVISION=b0).
[[rebuilt]]
committed = "views/b0/hmb_engine.lef"
built = "build/views/b0/hmb_engine.lef"

[[rebuilt]]
committed = "views/b0/hmb_engine_b0_ss.lib"
built = "build/views/b0/hmb_engine_b0_ss.lib"

[[rebuilt]]
committed = "views/b0/hmb_engine_b0_tt.lib"
built = "build/views/b0/hmb_engine_b0_tt.lib"

[[rebuilt]]
committed = "views/b0/hmb_engine_b0_ff.lib"
built = "build/views/b0/hmb_engine_b0_ff.lib"
