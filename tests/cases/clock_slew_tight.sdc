# ----------------------------------------------------------------------------
# clock_slew_tight.sdc : engine constraints with a 5 ps clock slew limit
# ----------------------------------------------------------------------------
source constraints/fse_engine.sdc

set_max_transition -clock_path 5 [all_clocks]
