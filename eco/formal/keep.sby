[tasks]
prove
bad
cover

# ECO1's tag pipe alone with free inputs and no assumption, with the cell models of the tag
# macros. The proof is a k-induction with the lemmas of the check. The bad copy leaves them out
# and looks for a counterexample to the rule itself from reset.
[options]
prove: mode prove
prove: depth 4
bad: mode bmc
bad: depth 20
cover: mode cover
cover: depth 16
timeout 600

[engines]
smtbmc yices

[script]
read_verilog fakeram7_64x21.v
prove: read_slang -DKEEP_LEMMAS hmb_tag_ram.sv tag_pipe.sv --top hmb_tag_pipe
bad: read_slang hmb_tag_ram.sv tag_pipe_bad.sv --top hmb_tag_pipe
cover: read_slang -DKEEP_COVERS hmb_tag_ram.sv tag_pipe.sv --top hmb_tag_pipe
prep -top hmb_tag_pipe

[files]
fakeram7_64x21.v
hmb_tag_ram.sv
prove: tag_pipe.sv
cover: tag_pipe.sv
bad: tag_pipe_bad.sv
