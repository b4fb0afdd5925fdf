[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 14
prove: aigsmt z3
timeout 600

[engines]
prove: abc pdr
cover: smtbmc z3

[script]
read_slang -D FORMAL arbiter_b0.sv arbiter.sv --top hmb_arbiter
prep -top hmb_arbiter

[files]
arbiter_b0.sv
arbiter.sv
