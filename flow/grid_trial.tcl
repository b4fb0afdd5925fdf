# GRID TRIAL
# Redraws the supply grid of a finished database with another grid script, for an
# IR-drop trial only. The signal wires are left where they are, so the result is
# not a layout that could be taped out.
read_db $::env(TRIAL_ODB)
pdngen -ripup
source $::env(TRIAL_PDN)
pdngen
write_db $::env(TRIAL_OUT)
