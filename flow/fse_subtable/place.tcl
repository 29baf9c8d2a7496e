# ----------------------------------------------------------------------------
# place.tcl : fse_subtable placement, scan chains and timing repair
# ----------------------------------------------------------------------------
source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_SETTINGS)

load_checkpoint [file join $::env(STAGE_DIR) pdn.odb]
source [file join [file dirname [info script]] global_place.tcl]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L

# A buffer at every port, which also splits each feed-through from the input
# register's load
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
detailed_placement
check_placement
connect_supplies

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
estimate_parasitics -placement
write_db [file join $::env(STAGE_DIR) placed.odb]
save_image -resolution 0.1 [file join $::env(STAGE_DIR) placed.png]
stage_report place
