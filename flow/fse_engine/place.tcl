# ----------------------------------------------------------------------------
# place.tcl : engine placement, scan and timing repair
# ----------------------------------------------------------------------------
source $::env(ENGINE_FLOW)/settings.tcl
source $::env(ENGINE_FLOW)/load.tcl
source $::env(ENGINE_FLOW)/scan.tcl

set build $::env(ENGINE_BUILD)
engine_read_checkpoint pdn.odb
engine_set_rc
set_dont_use [get_lib_cells $place_dont_use]

# ----------------------------------------------------------------------------
# Scan swap
# ----------------------------------------------------------------------------
# Done before the SDC is read, since the swap replaces the flop instances
# that the exceptions name.
engine_scan_swap
global_connect
engine_read_sdc

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -skip_io -density $place_density
engine_place_pins
global_placement -density $place_density -timing_driven -routability_driven

# ----------------------------------------------------------------------------
# Scan stitching
# ----------------------------------------------------------------------------
engine_scan_stitch $build/reports/scan_chains.txt
global_connect

# ----------------------------------------------------------------------------
# Ports and electrical repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# buffer_ports skips the inputs held by case analysis
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell $port_buffer_cell -net [get_nets $port] \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

repair_design -slew_margin 20 -cap_margin 20
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
write_db $build/placed.odb
engine_report_metrics $build/reports/place_metrics.txt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $build/reports/place_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -corner slow \
  > $build/reports/place_electrical.txt
save_image -resolution 0.5 $build/placed.png
