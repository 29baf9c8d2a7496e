# ----------------------------------------------------------------------------
# place.tcl : fse_subtable placement, scan chains and timing repair
# ----------------------------------------------------------------------------
source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_SETTINGS)

load_checkpoint [file join $::env(STAGE_DIR) pdn.odb]
source [file join [file dirname [info script]] global_place.tcl]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L

# A buffer at every port, which also splits each feed-through from the input
# register's load
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L

# buffer_ports leaves a net that joins an input port straight to an output
# port. Each such feed-through gets a buffer beside each of its two pins, so
# that both ports meet a buffer, and a repeater halfway across the block. The
# one at the input drives the 160 um across the block: a BUFx4 there left
# the result feed-throughs 54 ps over their budget (run S07).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc pin_point {bterm} {
  global dbu die_width core_margin
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set x [expr {min(max($x, $core_margin + 1.0), $die_width - $core_margin - 1.0)}]
  return [list $x $y]
}
proc port_net {bterm} {
  return [get_nets [list [[$bterm getNet] getName]]]
}
set feeds 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set outputs {}
  foreach other [$net getBTerms] {
    if {[$other getIoType] eq "OUTPUT"} { lappend outputs $other }
  }
  if {![llength $outputs]} continue
  if {[llength $outputs] > 1 || [llength [$net getITerms]]} {
    error "place: feed-through [$net getName] has [llength $outputs] outputs and logic loads"
  }
  set output [lindex $outputs 0]
  insert_buffer -buffer_cell $feed_driver -net [port_net $bterm] \
    -location [pin_point $bterm] -buffer_name "feed_in_$feeds"
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [port_net $output] \
    -location [pin_point $output] -buffer_name "feed_out_$feeds"

  # A repeater halfway: on M4, 158 um behind one BUFx12f still took 160 ps
  # and missed the budget by 25.9 ps (run S09)
  set driver [[lindex [[$bterm getNet] getITerms] 0] getInst]
  set wire [[$driver findITerm Y] getNet]
  lassign [pin_point $bterm] x1 y1
  lassign [pin_point $output] x2 y2
  insert_buffer -buffer_cell $feed_driver -net [get_nets [list [$wire getName]]] \
    -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] -buffer_name "feed_mid_$feeds"
  if {[llength [[$bterm getNet] getBTerms]] != 1 || [llength [[$output getNet] getBTerms]] != 1} {
    error "place: feed-through at [$bterm getName] still joins its ports"
  }
  incr feeds
}
puts "place: $feeds feed-throughs buffered at both ports"

# Port-to-port paths through an input buffer: request bits that the
# partition also captures, and result lanes that repair had already
# buffered. buffer_ports leaves the input buffer driving the 158 um wire to
# the output buffer. The input buffer becomes a feed-through driver and a
# repeater goes halfway in front of the output buffer. Without them the
# input register's D pin saw 243 ps of slew and req_out_key missed by
# 36.3 ps on global routes (run S11, first try). A second driver beside the
# input, tried first, cost 69 ps at placement.
proc only_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
set feed_master [[ord::get_db] findMaster $feed_driver]
set taps 0
set beyond 0
set tap_drivers {}
foreach output [$block getBTerms] {
  if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
  set output_buffer [only_driver [$output getNet]]
  if {$output_buffer eq "" || [string match feed_* [$output_buffer getName]]} continue
  if {![string match BUF* [[$output_buffer getMaster] getName]]} continue
  set wire [[$output_buffer findITerm A] getNet]
  if {$wire eq "NULL"} continue
  set input_buffer [only_driver $wire]
  if {$input_buffer eq "" || ![string match BUF* [[$input_buffer getMaster] getName]]} continue
  set source [[$input_buffer findITerm A] getNet]
  if {$source eq "NULL" || ![llength [$source getBTerms]]} continue
  set input [lindex [$source getBTerms] 0]
  if {[$input getIoType] ne "INPUT"} continue

  # The driver goes beside its pin: left where repair had put it, about
  # 100 um of the pin's wire (23 fF) cost 68 ps at the result lanes'
  # inputs on global routes (run S11)
  $input_buffer swapMaster $feed_master
  lassign [pin_point $input] x1 y1
  $input_buffer setLocation [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  lassign [pin_point $output] x2 y2
  insert_buffer -buffer_cell $feed_driver -load_pins [get_pins [$output_buffer getName]/A] \
    -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] -buffer_name "feed_mid_tap_$taps"
  # Loads that lie beyond the halfway repeater go on its output. In run
  # S17e in_key[92]_reg sat 114 um east of the driver on the first segment,
  # whose wire then ran past the repeater: the feed-through missed by
  # 13.9 ps and the register by 15.0 ps.
  set second [[$output_buffer findITerm A] getNet]
  set repeater [only_driver $second]
  set reach [expr {abs($x2 - $x1) / 2.0}]
  foreach iterm [$wire getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $repeater} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($x / double($dbu) - $x1) <= $reach} continue
    $iterm disconnect
    $iterm connect $second
    incr beyond
  }
  lappend tap_drivers [$input_buffer getName]
  incr taps
}
puts "place: $taps port-to-port paths through an input buffer get a repeater halfway, $beyond loads beyond it moved onto its output"
if {!$taps} { error "place: no port-to-port paths through an input buffer found" }

# Timing repair on placement estimates removed 293 buffers, among them all
# but 10 of the feed-through drivers of the first try (run S11, second
# try): the feed-through buffers and their drivers are kept as placed.
set feed_buffers $tap_drivers
foreach inst [$block getInsts] {
  if {[string match feed_* [$inst getName]]} { lappend feed_buffers [$inst getName] }
}
set_dont_touch [get_cells $feed_buffers]
puts "place: [llength $feed_buffers] feed-through buffers kept from repair"
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
detailed_placement
check_placement
connect_supplies

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
estimate_parasitics -placement
write_db [file join $::env(STAGE_DIR) placed.odb]
save_image -resolution 0.1 [file join $::env(STAGE_DIR) placed.png]
stage_report place
