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
except = ["u_arbiter.fresh_parked*", "u_arbiter.fresh_seen*", "u_arbiter.fresh_wake*",
          "u_arbiter.loss_count*", "u_arbiter.win_pending*", "u_tag_pipe.held_set*",
          "u_tag_pipe.held_way*", "_61827_", "_61831_", "_61832_", "_61833_",
          "_61834_", "_61835_", "_61950_", "_63209_", "_63543_", "_63544_", "_63546_",
          "_63548_", "_63549_", "_63551_", "_63584_", "_69632_", "_69634_", "_69649_",
          "_69651_", "_69653_", "_69654_", "_69655_", "_69656_", "_69658_", "_69659_",
          "_69660_", "_69661_", "_69662_", "_69664_", "_69665_", "_69666_", "_69668_",
          "_69670_", "_69671_", "_69672_", "_69673_", "_69676_", "_69677_", "_69678_",
          "_69680_", "_70496_", "_70497_", "_70498_", "_70499_", "_70503_", "_70504_",
          "_70508_", "_74405_", "_74406_", "_74407_", "_74408_", "_75769_", "_79639_",
          "_79640_", "_79641_", "_79642_", "_80139_", "_86902_", "_86903_", "_86904_",
          "_86905_", "_87477_", "_87478_", "_87518_", "_87519_", "_87529_", "_87530_",
          "_87531_", "_87532_", "_87533_", "_87534_", "_87535_", "_87537_", "_87538_",
          "_87540_", "_87542_", "_87543_", "_87546_", "_87547_", "place7714",
          "place8947"]
reason = "the 30 flops of the starvation cap, the fresh wake and the held ways hang on existing clk leaves, and the 81 gates of A0 that the patch leaves without loads are removed (the patch report, 6_eco_patch.rpt, lists them; flow/eco_except.py writes this list from it)"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300
