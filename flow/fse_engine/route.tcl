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

proc route_markers {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni {VDD VSS} && $name ni $nets} { lappend nets $name }
  }
  return [list [regexp -all -line {^\s*violation type:} $text] $nets]
}
lassign [route_markers $drc_file] violations marker_nets
puts "route: $violations violations after detailed routing"

# Rounds in which the markers' signal nets lose their wires and are routed
# again from their guides. On the partition (run S09) a round went from 29
# markers to 51, so the settings give none; a round that ends worse is not
# kept.
set block [ord::get_db_block]
set first_violations $violations
if {$marker_reroute_rounds > 0} {
  file copy -force $drc_file $build/reports/route_drc_first.rpt
  write_db $build/routed_first.odb
}
for {set round 0} {$round < $marker_reroute_rounds && $violations > 0} {incr round} {
  set destroyed 0
  foreach name $marker_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "route: marker net $name is not in the block" }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "route: reroute round $round, $destroyed nets of $violations markers"
  detailed_route -output_drc $drc_file -droute_end_iter $route_end_iteration \
    -drc_report_iter_step 1 -or_seed [expr {$round + 2}] -verbose 1
  lassign [route_markers $drc_file] violations marker_nets
  puts "route: $violations violations after reroute round $round"
}

if {$violations > $first_violations} {
  puts "route: $violations violations after the rounds, the first route's $first_violations are kept"
  file copy -force $build/routed_first.odb $build/routed.odb
  file copy -force $build/reports/route_drc_first.rpt $drc_file
  exit
}
global_connect
write_db $build/routed.odb
