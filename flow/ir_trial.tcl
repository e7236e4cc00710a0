# Trial grid on a routed database, for sign-off's power and ir checks only
# Rebuilds the grid from flow/pdn.tcl, with whatever settings its environment
# variables give, and writes the database with the new grid. The signal wires
# are kept as they were, so the result is for the drop alone and is not a
# layout: new straps may cross kept wires.
# Usage: TRIAL_DB=6_final.odb TRIAL_WRITE=trial.odb openroad -exit -no_init flow/ir_trial.tcl

read_db $::env(TRIAL_DB)

pdngen -ripup
source [file join [file dirname [info script]] pdn.tcl]
pdngen
global_connect

write_db $::env(TRIAL_WRITE)
