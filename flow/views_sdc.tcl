set mode $::env(VIEWS_MODE)
set out $::env(VIEWS_OUT)
source $::env(FLOW_DIR)/views_common.tcl

# The port budgets count from the mean clock arrival at the registers, which the SDC
# finds on the extracted layout. write_sdc names the register that it chose at the
# slow corner as each budget's reference pin, so the copy stands without the flow.
read_corner SS
set ::clock_tree_built 1
read_sdc $::env(VIEWS_ROOT)/constraints/$mode.sdc
write_sdc -no_timestamp $out/hmb_engine_$mode.sdc
