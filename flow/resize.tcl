# SCAN ENABLE TREE
# scan_en is held at 0 by case analysis, and the resizer leaves a constant net alone.
# It is released here, so that repair_design buffers its one load on every flop.
unset_case_analysis [get_ports scan_en]
