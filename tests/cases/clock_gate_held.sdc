# ----------------------------------------------------------------------------
# clock_gate_held.sdc : engine constraints with u_subtable0's gates held open
# ----------------------------------------------------------------------------
source constraints/fse_engine.sdc

# Enables held at 1, so that the timer passes no rising edge through the gates
set_case_analysis 1 [get_pins u_subtable0/*/ENA]
