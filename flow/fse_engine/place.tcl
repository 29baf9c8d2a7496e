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
# Reset stations
# ----------------------------------------------------------------------------
# Each partition's last reset station is fixed in the row below the
# partition's rst_n pin. Left to the placer, the far one was drawn 600 um
# west by its asynchronous clear from the core reset, 116 ps of wire from
# its pin (first try of run E11).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set stations 0
foreach inst [$block getInsts] {
  if {![regexp {^part_rst_n\\?\[([0-9]+)\\?\]_reg$} [$inst getName] -> part]} continue
  set pin [[$block findInst u_subtable$part] findITerm rst_n]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $pin_y - $dbu || [$box xMin] > $pin_x || [$box xMax] < $pin_x} continue
    if {$best eq "" || [$box yMin] > [[$best getBBox] yMin]} { set best $row }
  }
  if {$best eq ""} { error "place: no row below the rst_n pin of u_subtable$part" }
  set site  [[$best getSite] getWidth]
  set row_x [lindex [$best getOrigin] 0]
  set x [expr {$row_x + ($pin_x - $row_x) / $site * $site}]
  place_inst -name [$inst getName] -orientation [$best getOrient] -status FIRM \
    -location [list [expr {$x / double($dbu)}] [expr {[[$best getBBox] yMin] / double($dbu)}]]
  incr stations
}
set partitions [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $part_master]]
if {$stations != $partitions} { error "place: $stations reset stations for $partitions partitions" }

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
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance input_pin fanout} -digits 1 > $build/reports/place_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow \
  > $build/reports/place_electrical.txt

# Drop below M9 with every M9 strap fed and the tool's default activity.
# Sign-off feeds the bumps' points instead, at the workload's activity.
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net VDD -corner slow -source_type STRAPS
analyze_power_grid -net VSS -corner slow -source_type STRAPS

# Pictures of the strip and of the top's region, supplies hidden
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set region_east [expr {[[[$block findInst u_subtable0] getBBox] xMin] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set hidden {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
save_image -resolution 0.2 {*}$hidden $build/placed.png
save_image -resolution 0.1 -area [list 0 0 $region_east $die_height] {*}$hidden $build/placed_top.png
