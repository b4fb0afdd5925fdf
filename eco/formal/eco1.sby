[tasks]
prove
bad
cover

[options]
prove: mode prove
bad: mode prove
cover: mode cover
cover: depth 14
prove: aigsmt z3
bad: aigsmt z3
timeout 600

[engines]
prove: abc pdr
bad: abc pdr
cover: smtbmc z3

[script]
read_slang -D FORMAL arbiter_a0.sv arbiter.sv --top hmb_arbiter
prep -top hmb_arbiter

[files]
arbiter_a0.sv
arbiter.sv
