# ----------------------------------------------------------------------------
# trim.tcl : fse_subtable threshold-voltage ECO on the patched database
# ----------------------------------------------------------------------------
# The patch stage's route takes every net again from its guides: setup at SS
# moved from the ECO stage's +2.2 ps to the patch stage's -6.6 ps in run
# S18. This stage runs the ECO stage's swaps again on the patched database
# and its extraction; the final stage applies them (trim.swaps).
set eco_round trim
source [file join [file dirname [info script]] eco.tcl]
