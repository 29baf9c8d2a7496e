# ----------------------------------------------------------------------------
# pdn.tcl : fse_subtable power grid
# ----------------------------------------------------------------------------
source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_SETTINGS)

read_platform $::env(FLOW_CORNERS)
read_db [file join $::env(STAGE_DIR) floorplan.odb]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M1 and M2 rails, M5 straps over the whole core and M6 straps, which are
# the supply pins. The descriptor bands' obstructions keep M6 out of them.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset
# A strap pair in the centre of each gap between the bands over the SRAM
# row that the pitch leaves without a whole pair: with the seven bands the
# gaps from 101.72 to 110.20 um and from 143.72 um to the core's top had
# none, and the drop read 0.673% of VDD at the core's north edge (run S17e)
# against the partition's 0.5%. The pins' region below the row keeps its
# straps, and so the pins keep their places.
set pair_height [expr {2 * $m6_strap_width + $m6_strap_spacing}]
set core_top [expr {$core_margin + $core_height}]
set gap_low $sram_row_y
set gaps {}
foreach band [lsort -real -index 0 [m6_bands]] {
  lassign $band low high
  if {$high <= $sram_row_y} continue
  lappend gaps [list $gap_low $low]
  set gap_low $high
}
lappend gaps [list $gap_low $core_top]
set added_pairs 0
foreach gap $gaps {
  lassign $gap low high
  if {$high - $low < $pair_height + 0.4} continue
  set whole 0
  for {set y [expr {$core_margin + $m6_strap_offset}]} {$y < $core_top} {set y [expr {$y + $m6_strap_pitch}]} {
    if {$y >= $low && $y + $pair_height <= $high} { set whole 1 }
  }
  if {$whole} continue
  set centre [expr {($low + $high) / 2.0}]
  add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch [expr {2 * $core_height}] -offset [expr {$centre - $pair_height / 2.0 - $core_margin}]
  incr added_pairs
}
puts "pdn: $added_pairs M6 strap pairs added in gaps between the bands over the SRAM row"
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# Their M4 supply pins meet the core grid's M5 straps
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo [lrepeat 4 $sram_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# SRAM pin edges
# ----------------------------------------------------------------------------
# Where a strap pair runs within a micron of an SRAM's pin edge, its M2 to M5
# stacks put a wall of wide M4 pads across every row, and the pins' M4 stubs
# have too little room to turn. Those stacks are removed. The rails there
# are fed from the next strap pair of the channel.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set pockets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set pin_x [lindex [[$inst findITerm clk] getAvgXY] 1]
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set low  [expr {[$box xMin] - round($pin_edge_clearance * $dbu)}]
    set high [$box xMin]
  } else {
    set low  [$box xMax]
    set high [expr {[$box xMax] + round($pin_edge_clearance * $dbu)}]
  }
  lappend pockets [list $low [$box yMin] $high [$box yMax]]
}

proc in_pocket {shape pockets} {
  foreach pocket $pockets {
    lassign $pocket x0 y0 x1 y1
    if {[$shape xMin] >= $x0 && [$shape xMax] <= $x1 && [$shape yMin] >= $y0 && [$shape yMax] <= $y1} { return 1 }
  }
  return 0
}

set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        if {[[$via getBottomLayer] getName] eq "M1"} continue
      } elseif {[[$shape getTechLayer] getName] ni {M3 M4}} {
        continue
      }
      if {![in_pocket $shape $pockets]} continue
      odb::dbSBox_destroy $shape
      incr removed
    }
  }
}
puts "pdn: $removed stack shapes removed beside SRAM pin edges"

# ----------------------------------------------------------------------------
# Checks and outputs
# ----------------------------------------------------------------------------
foreach net {VDD VSS} { check_power_grid -net $net }

write_db [file join $::env(STAGE_DIR) pdn.odb]
set_flow_dont_use
set_flow_rc
read_constraints
stage_report pdn
