include = ["signoff/hmb_engine.limits.toml", "signoff/hmb_engine.common.toml"]
design = "design.json"

# The timing ECO writes its final database to the flow variant eco, which sign-off
# reads with -D variant=eco.
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/hmb_engine/base/1_2_yosys.v"
odb = "build/flow/results/asap7/hmb_engine/$variant/6_final.odb"
gds = "build/flow/results/asap7/hmb_engine/$variant/6_final.gds"

# Hand-off views of A0, kept in views/a0 and built again by make views before sign-off.
[[rebuilt]]
committed = "views/a0/hmb_engine.lef"
built = "build/views/a0/hmb_engine.lef"

[[rebuilt]]
committed = "views/a0/hmb_engine_a0_ss.lib"
built = "build/views/a0/hmb_engine_a0_ss.lib"

[[rebuilt]]
committed = "views/a0/hmb_engine_a0_tt.lib"
built = "build/views/a0/hmb_engine_a0_tt.lib"

[[rebuilt]]
committed = "views/a0/hmb_engine_a0_ff.lib"
built = "build/views/a0/hmb_engine_a0_ff.lib"
