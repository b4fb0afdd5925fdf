# SCAN ENABLE TREE
# scan_en is held at 0 by case analysis, and the resizer leaves a constant net alone.
# It is released here, so that repair_design buffers its one load on every flop.
unset_case_analysis [get_ports scan_en]

# test_mode is held at 0 in the same way. Released, its net to the eight scan_out
# gates and the reset bypass gets buffered too.
unset_case_analysis [get_ports test_mode]
