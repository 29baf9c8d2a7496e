# ----------------------------------------------------------------------------
# global_route.tcl : engine global routing and repair on its wires
# ----------------------------------------------------------------------------
source $::env(ENGINE_FLOW)/settings.tcl
source $::env(ENGINE_FLOW)/load.tcl

set build $::env(ENGINE_BUILD)
engine_read_checkpoint cts.odb
engine_set_rc
engine_read_sdc 1

set route_dont_use {}
foreach cell [get_lib_cells $place_dont_use] {
  if {![string match HB* [get_name $cell]]} {
    lappend route_dont_use $cell
  }
}
set_dont_use $route_dont_use

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The reserved M6 bands are obstructions from the floorplan on, so neither
# router enters them.
foreach {layer adjustment} $global_route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Reserved band under M7
# ----------------------------------------------------------------------------
# The global router counts a band as full on M6 but still stacks M5 to M7
# vias through it, and the detailed router cannot legalize those stacks
# (23 of them left on the obstruction in run E12, 4 in the two bands over
# the SRAMs in run E13, where only the lowest band was closed). M7 is
# therefore closed over every band across the top's region only, since over
# the partitions M7 must cross the bands.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set region_east [expr {[[[$block findInst u_subtable0] getBBox] xMin] / double($dbu)}]

set row_bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne $reserved_layer} continue
  lappend row_bands [list [$box yMin] [$box yMax]]
  set_global_routing_region_adjustment \
    [list 0 [expr {[$box yMin] / double($dbu) - $band_margin_um}] \
      $region_east [expr {[$box yMax] / double($dbu) + $band_margin_um}]] \
    -layer M7 -adjustment 1.0
}

proc band_guides {block bands east} {
  global reserved_layer
  set count 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ne $reserved_layer} continue
      set box [$guide getBox]
      if {[$box xMin] >= $east} continue
      foreach band $bands {
        lassign $band y1 y2
        if {[$box yMin] >= $y1 && [$box yMax] <= $y2} { incr count; break }
      }
    }
  }
  return $count
}
set east_dbu [expr {round($region_east * $dbu)}]

set congestion_file $build/reports/congestion.rpt
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $congestion_file -allow_congestion -verbose

proc congested_edges {file} {
  if {![file exists $file]} {
    return 0
  }
  set handle [open $file]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

set overflow [congested_edges $congestion_file]
puts "global_route: $overflow congested edges"
if {$overflow > $overflow_limit} {
  error "global_route: $overflow congested edges, over the limit of $overflow_limit"
}

# Stops here rather than after hours of detailed routing
set stacks [band_guides $block $row_bands $east_dbu]
if {$stacks > 0} {
  error "global_route: $stacks $reserved_layer guides inside the reserved band of the top's rows"
}

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when read. Read above, before any wire was
# estimated, they pick it on the bare tree, so they are read again on the
# global routes before repair, as the sign-off reads them on its extraction.
engine_read_sdc 1
estimate_parasitics -global_routing
engine_report_metrics $build/reports/global_route_metrics.txt

# Slew margin 40%: on run E17's routed top a BUFx10 with 57 loads
# (place3018) left 257 ps of slew and 85 ps of wire at its far pins, under
# the 320 ps limit that a 10% margin kept, and every setup miss of E17's
# sign-off ended behind it (bus_key[20]_reg, -20.9 ps).
repair_design -slew_margin 40 -cap_margin 10
# Every violating endpoint with 20 ps to spare: with the worst endpoint
# alone (-repair_tns 0), run E16 left 481 endpoints near -10 ps, which the
# detailed router took to -41 ps (30 ps lost between the two estimates).
# Trial E18a reached +1.4 ps this way on 886 endpoints in 8 minutes.
repair_timing -setup -setup_margin 20 -skip_last_gasp \
  -repair_tns 100 -max_iterations $route_repair_iterations
# Hold: after that repair, E18a's hold repair at the settings' 20 ps
# margin (route_hold_margin_ps; about 4,000 endpoints within it) had not
# ended after 50 minutes. Here it repairs the real misses with 5 ps to
# spare, in at most 60 iterations (E18d took 35 minutes for 78 changes),
# and the final stage's ECO repairs hold on the extraction, as in run E17
# (+6.1 ps at FF in its sign-off).
set global_route_hold_margin_ps 5
repair_timing -hold -hold_margin $global_route_hold_margin_ps -max_iterations 60
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_file
check_placement -verbose
global_connect

set overflow [congested_edges $congestion_file]
puts "global_route: $overflow congested edges after repair"
if {$overflow > $overflow_limit} {
  error "global_route: $overflow congested edges after repair"
}

set stacks [band_guides $block $row_bands $east_dbu]
if {$stacks > 0} {
  error "global_route: $stacks $reserved_layer guides inside the reserved band after repair"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
write_db $build/grouted.odb
write_guides $build/grouted.guide

engine_report_metrics $build/reports/global_repair_metrics.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance input_pin fanout} -digits 1 > $build/reports/global_route_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance input_pin fanout} -digits 1 > $build/reports/global_route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow \
  > $build/reports/global_route_electrical.txt
