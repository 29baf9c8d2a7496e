# ----------------------------------------------------------------------------
# route.tcl : engine detailed routing
# ----------------------------------------------------------------------------
source $::env(ENGINE_FLOW)/settings.tcl
source $::env(ENGINE_FLOW)/load.tcl

set build $::env(ENGINE_BUILD)
engine_read_checkpoint grouted.odb 0

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set drc_file $build/reports/route_drc.rpt
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $drc_file \
  -droute_end_iter $route_end_iteration -drc_report_iter_step 1 -or_seed 1 -verbose 1

# The database is written before anything that can fail
global_connect
write_db $build/routed.odb

set handle [open $drc_file]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "route: $violations violations after detailed routing"

# Picture of the routed strip, supplies hidden
save_image -resolution 0.4 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/routed.png
