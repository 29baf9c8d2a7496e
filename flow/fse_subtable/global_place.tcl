# ----------------------------------------------------------------------------
# global_place.tcl : fse_subtable global placement and scan stitching
# ----------------------------------------------------------------------------
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Synthesis buffers go, except those between ports
remove_buffers

global_placement -density $place_density -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1

# Chains by location, west to east
set lengths [stitch_scan_chains $::env(SCAN_MASTER) 2 10.0 scan_in scan_out]
puts "scan chains: $lengths flops"
connect_supplies
