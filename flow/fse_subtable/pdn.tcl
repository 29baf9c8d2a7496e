# ----------------------------------------------------------------------------
# pdn.tcl : fse_subtable power grid
# ----------------------------------------------------------------------------
source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_SETTINGS)

read_platform $::env(FLOW_CORNERS)
read_db [file join $::env(STAGE_DIR) floorplan.odb]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M1 and M2 rails, M5 straps over the whole core and M6 straps, which are
# the supply pins. The descriptor bands' obstructions keep M6 out of them.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# Their M4 supply pins meet the core grid's M5 straps
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo [lrepeat 4 $sram_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Checks and outputs
# ----------------------------------------------------------------------------
foreach net {VDD VSS} { check_power_grid -net $net }

write_db [file join $::env(STAGE_DIR) pdn.odb]
set_flow_dont_use
set_flow_rc
read_constraints
stage_report pdn
