# ----------------------------------------------------------------------------
# route.tcl : fse_subtable global and detailed routing
# ----------------------------------------------------------------------------
source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_SETTINGS)

set out $::env(STAGE_DIR)

# ROUTE_FROM_GUIDES restarts the detailed route from the global-route
# checkpoint, whose guides are kept in the database.
set resume [info exists ::env(ROUTE_FROM_GUIDES)]
if {$resume} {
  load_checkpoint [file join $out global_route.odb] 1
} else {
  load_checkpoint [file join $out cts.odb] 1
}
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]

# The feed-throughs' wires across the block take the clock's layers, M4 to
# M6: the router has no layer range for one net, but keeps clock nets to
# theirs. On M2 (46 ohm/um) a 158 um feed-through missed its budget by
# 51 ps (run S08); on M4 to M6 every feed-through met it, by 20 ps, in a
# trial global route of run S08's tree. The nets are flagged as clock nets
# for routing only.
set block [ord::get_db_block]
set feed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match feed_in_* $name] || [string match feed_mid_* $name]} {
    lappend feed_nets [[$inst findITerm Y] getNet]
  }
  # The wire into a halfway repeater, whoever drives it
  if {[string match feed_mid_* $name]} { lappend feed_nets [[$inst findITerm A] getNet] }
}
set feed_nets [lsort -unique $feed_nets]
puts "route: [llength $feed_nets] feed-through nets on [join $clock_layers -]"
if {![llength $feed_nets]} { error "route: no feed-through nets found" }

# Input registers on a feed-through's wire
# ------------------------------------------------------------------------
# With the feed-through's driver beside its pin, a request bit reached its
# input register 24 ps short of hold (run S12), and hold repair could not
# lengthen the wire, whose other load is the feed-through with 27 ps of
# setup slack. Such a register gets a buffer of its own ahead of D where
# hold needs it. In run S18, where every one had a pad, the pads' registers
# held hold at FF by 26 to 63 ps in the sign-off, and all seven setup misses
# at SS (up to -5.9 ps) were registers behind a pad, whose BUFx2 took
# 20.7 ps of the path. Judged on placement estimates (run S19, pad under
# 40 ps), in_key[95]_reg kept its pad at 35.4 ps and missed setup by
# 6.0 ps, with 65.2 ps of hold at FF on the routed block: those estimates
# read from 10 ps more to 40 ps less hold than S18's routed block with its
# pads. The global routes read from 11.3 ps more to 17.6 ps less than the
# routed block (S19), so the pads are judged on them, after the first
# global route: a register gets one where its hold slack at the fast corner
# is under feed_pad_hold_ps without it.
set feed_pad_hold_ps 25
set dbu [$block getDbUnitsPerMicron]
proc pad_feed_registers {feed_nets} {
  global feed_pad feed_pad_hold_ps
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set fast_corner [lindex [dict keys $::env(FLOW_CORNERS)] end]
  set pads 0
  set unpadded 0
  foreach net $feed_nets {
    set pins {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![[$inst getMaster] isSequential]} continue
      set pin [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
      set paths [find_timing_paths -path_delay min -to $pin -corner $fast_corner]
      if {![llength $paths]} { error "route: no hold path to [get_full_name $pin]" }
      if {[get_property [lindex $paths 0] slack] >= $feed_pad_hold_ps} {
        incr unpadded
        continue
      }
      lappend pins $pin
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $pins]} continue
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
    insert_buffer -buffer_cell $feed_pad -load_pins $pins -location [list $x $y] \
      -buffer_name "feed_pad_$pads"
    incr pads
  }
  puts "route: $pads pads for input registers behind a feed-through, $unpadded registers without one"
  return $pads
}
foreach net $feed_nets { $net setSigType CLOCK }

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The placer's adjustments leave room for cells; these only reserve what the
# detailed router needs for pin access.
if {!$resume} {
  foreach {layer adjustment} $global_route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  # The router writes the congestion report only when some edge overflows
  set congestion_file [file join $out congestion.rpt]
  file delete $congestion_file
  global_route -congestion_iterations $congestion_iterations -congestion_report_file $congestion_file \
    -allow_congestion -verbose

  set overflow 0
  if {[file exists $congestion_file]} {
    set handle [open $congestion_file]
    set overflow [regexp -all -line {^violation type:} [read $handle]]
    close $handle
  }
  puts "route: $overflow congested edges after global routing"
  if {$overflow > $overflow_limit} { error "route: over $overflow_limit congested edges, see congestion.rpt" }

  # Pads on the global routes' hold. The buffer's legalization needs the
  # detailed placer's grid, which a first detailed_placement builds:
  # without it, insert_buffer stopped with a floating-point exception in
  # dpl::Opendp::pointOffMacro.
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  detailed_placement
  global_route -start_incremental
  if {[pad_feed_registers $feed_nets]} { detailed_placement }
  global_route -end_incremental -allow_congestion -congestion_report_file $congestion_file

  # Nets that the router takes out of a full channel and over the SRAMs
  # come out far longer than placement estimated.
  estimate_parasitics -global_routing
  stage_report global_route

  # Clock balance on global routes
  set_propagated_clock [all_clocks]
  source [file join [file dirname [info script]] clock_balance.tcl]
  balance_clock global_routing
  estimate_parasitics -global_routing
  stage_report global_balance

  # Repair on global routes. Slew margin: run S09 came out of routing with 449 ps at SS against 320
  repair_design -slew_margin 20 -cap_margin 20
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $congestion_file

  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
  repair_timing -hold -hold_margin $route_hold_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $congestion_file
  check_placement
  connect_supplies

  write_db [file join $out global_route.odb]
  estimate_parasitics -global_routing
  stage_report global_repair
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# SRAM pin edges
# Every marker of run S11 was a wire or a via's landing on the first M3 or
# M5 track beside an SRAM's pin edge, too close to the SRAM's obstruction.
# A strip along each pin edge keeps those layers a few tracks away. M4
# carries the pins and stays open, and M5 is left open where a supply
# strap runs there. The strips go in after global routing: seen by the
# global router, they left 10 to 11 SRAM edges in the middle band without a
# horizontal track, and the clock balance's incremental routes then failed
# on the congestion (GRT-0232, run S13 first tries).
set strips 0
set strip [expr {round($pin_edge_keepout * $dbu)}]
set straps {}
foreach swire [concat [[$block findNet VDD] getSWires] [[$block findNet VSS] getSWires]] {
  foreach shape [$swire getWires] {
    if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M5"} {
      lappend straps [list [$shape xMin] [$shape xMax]]
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set pin_x [lindex [[$inst findITerm clk] getAvgXY] 1]
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set low  [expr {[$box xMin] - $strip}]
    set high [$box xMin]
  } else {
    set low  [$box xMax]
    set high [expr {[$box xMax] + $strip}]
  }
  foreach layer_name $pin_edge_keepout_layers {
    if {$layer_name eq "M5"} {
      set crossed 0
      foreach span $straps {
        if {[lindex $span 0] < $high && [lindex $span 1] > $low} { set crossed 1 }
      }
      if {$crossed} continue
    }
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer $low [$box yMin] $high [$box yMax]
    incr strips
  }
}
puts "route: $strips keep-out strips along the SRAM pin edges"

# ROUTE_END_ITER caps the router's passes, for a database on time
set passes [list -droute_end_iter $route_end_iteration]
if {[info exists ::env(ROUTE_END_ITER)]} { set passes [list -droute_end_iter $::env(ROUTE_END_ITER)] }
detailed_route -output_drc [file join $out route_drc.rpt] -drc_report_iter_step 1 -or_seed 1 -verbose 1 {*}$passes

# The database is written before anything that can fail
foreach net $feed_nets { $net setSigType SIGNAL }
connect_supplies
write_db [file join $out routed.odb]

# Marker repair
# ------------------------------------------------------------------------
# Markers left at the SRAM pin edges are cleared by routing their nets
# again, on their own guides, around the settled wiring. Supply nets keep
# their wires.
proc marker_nets {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set names {}
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      if {$name ni {VDD VSS} && $name ni $names} { lappend names $name }
    }
  }
  return [list [regexp -all -line {^\s*violation type:} $text] $names]
}

# A round can also end worse, as in run S11 (9 markers before, 18 after),
# so routed.odb keeps the round with the fewest.
set drc_report [file join $out route_drc.rpt]
lassign [marker_nets $drc_report] violations names
puts "route: $violations violations after detailed routing"
set fewest $violations
for {set round 1} {$violations && $round <= $marker_rounds} {incr round} {
  foreach net $feed_nets { $net setSigType CLOCK }
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL"} { error "route: marker net $name not found" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  set drc_report [file join $out route_drc_repair_$round.rpt]
  detailed_route -output_drc $drc_report -or_seed [expr {$round + 1}] -verbose 1 {*}$passes
  lassign [marker_nets $drc_report] violations names
  puts "route: $violations violations after marker repair round $round, [llength $names] nets"
  foreach net $feed_nets { $net setSigType SIGNAL }
  connect_supplies
  set repaired [file join $out routed_repair_$round.odb]
  write_db $repaired
  if {$violations < $fewest} {
    file copy -force $repaired [file join $out routed.odb]
    file copy -force $drc_report [file join $out route_drc.rpt]
    set fewest $violations
  }
}
puts "route: routed.odb holds $fewest violations"

save_image -resolution 0.1 [file join $out routed.png]
stage_report route
