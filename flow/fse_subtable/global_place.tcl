# ----------------------------------------------------------------------------
# global_place.tcl : fse_subtable global placement and scan stitching
# ----------------------------------------------------------------------------
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Channel rows in the descriptor bands
# ----------------------------------------------------------------------------
# A band holds no M6 of the block, so the SRAM pins inside it can leave their
# channel only on M2 to M5. The channel rows in the bands, and a margin
# beyond them, are blocked to cells, which leaves those layers to the pins.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set sram_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set sram_boxes [lsort -integer -index 0 $sram_boxes]

# The end taps of the channel rows stay outside the blockage
set tap_width [expr {[[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getWidth] / double($dbu)}]
proc row_end {x direction} {
  global core_margin site_width
  set sites [expr {($x - $core_margin) / $site_width}]
  set sites [expr {$direction eq "up" ? ceil($sites - 1e-6) : floor($sites + 1e-6)}]
  return [expr {$core_margin + $sites * $site_width}]
}
foreach {west east} $sram_boxes {
  set channel_low  [expr {[row_end [expr {[lindex $west 2] / double($dbu) + $sram_halo}] up] + $tap_width}]
  set channel_high [expr {[row_end [expr {[lindex $east 0] / double($dbu) - $sram_halo}] down] - $tap_width}]
  foreach band [m6_bands] {
    set low  [expr {max([lindex $band 0] - $band_blockage_margin, [lindex $west 1] / double($dbu))}]
    set high [expr {min([lindex $band 1] + $band_blockage_margin, [lindex $west 3] / double($dbu))}]
    if {$high <= $low} continue
    create_blockage -region [list $channel_low $low $channel_high $high]
  }
}

# Synthesis buffers go, except those between ports
remove_buffers

global_placement -density $place_density -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1

# Chains by location, west to east
set lengths [stitch_scan_chains $::env(SCAN_MASTER) 2 10.0 scan_in scan_out]
puts "scan chains: $lengths flops"
connect_supplies
