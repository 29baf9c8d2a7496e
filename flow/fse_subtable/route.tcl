# ----------------------------------------------------------------------------
# route.tcl : fse_subtable global and detailed routing
# ----------------------------------------------------------------------------
source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_SETTINGS)

load_checkpoint [file join $::env(STAGE_DIR) cts.odb] 1
set out $::env(STAGE_DIR)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The placer's adjustments leave room for cells; these only reserve what the
# detailed router needs for pin access.
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $global_route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

set congestion_file [file join $out congestion.rpt]
global_route -congestion_iterations $congestion_iterations -congestion_report_file $congestion_file \
  -allow_congestion -verbose

set handle [open $congestion_file]
set overflow [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "route: $overflow congested edges after global routing"
if {$overflow > $overflow_limit} { error "route: over $overflow_limit congested edges, see congestion.rpt" }

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# Nets that the router takes out of a full channel and over the SRAMs come
# out far longer than placement estimated.
estimate_parasitics -global_routing
stage_report global_route

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_file

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_file
check_placement
connect_supplies

estimate_parasitics -global_routing
stage_report global_repair

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc [file join $out route_drc.rpt] -or_seed 1 -verbose 1

set handle [open [file join $out route_drc.rpt]]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "route: $violations violations after detailed routing"

connect_supplies
write_db [file join $out routed.odb]
save_image -resolution 0.1 [file join $out routed.png]
stage_report route
