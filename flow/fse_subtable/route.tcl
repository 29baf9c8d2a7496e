# ----------------------------------------------------------------------------
# route.tcl : fse_subtable global and detailed routing
# ----------------------------------------------------------------------------
source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_SETTINGS)

load_checkpoint [file join $::env(STAGE_DIR) cts.odb] 1

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Without -allow_congestion, any overflow left stops the stage here
global_route -congestion_report_file [file join $::env(STAGE_DIR) congestion.rpt] -verbose

estimate_parasitics -global_routing
stage_report global_route

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set_thread_count $::env(FLOW_THREADS)
detailed_route -output_drc [file join $::env(STAGE_DIR) route_drc.rpt] \
  -bottom_routing_layer [lindex $route_layers 0] -top_routing_layer [lindex $route_layers 1] \
  -or_seed 1 -verbose 1

set handle [open [file join $::env(STAGE_DIR) route_drc.rpt]]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "route: $violations violations after detailed routing"

connect_supplies
write_db [file join $::env(STAGE_DIR) routed.odb]
save_image -resolution 0.1 [file join $::env(STAGE_DIR) routed.png]
stage_report route
