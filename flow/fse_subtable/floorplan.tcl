# ----------------------------------------------------------------------------
# floorplan.tcl : fse_subtable outline, SRAM row, pins, taps and scan
# ----------------------------------------------------------------------------
source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_SETTINGS)

read_platform $::env(FLOW_CORNERS)
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline and tracks
# ----------------------------------------------------------------------------
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area $core_box -site asap7sc7p5t
source [file join $platform_dir openRoad make_tracks.tcl]

# ----------------------------------------------------------------------------
# SRAM row
# ----------------------------------------------------------------------------
# Pairs face each other across their channel: the west SRAM is turned R180
# (pins east) and the east one mirrored MX (pins west), which puts clock,
# enable and address pins at the south end of both pin edges.
set srams {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} { lappend srams [$inst getName] }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] % 2} { error "floorplan: [llength $srams] SRAMs do not form pairs" }

set pairs      [expr {[llength $srams] / 2}]
set pair_slot  [expr {$core_width / $pairs}]
set pair_width [expr {2 * $sram_width + $pair_channel}]
if {$pair_width > $pair_slot} { error "floorplan: a pair needs $pair_width um, its slot is $pair_slot um" }

proc snap {value pitch {direction down}} {
  set steps [expr {$value / $pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-9) : floor($steps + 1e-9)}]
  return [expr {$steps * $pitch}]
}

set index 0
foreach name $srams {
  set pair [expr {$index / 2}]
  set slot_x [expr {$core_margin + $pair * $pair_slot + ($pair_slot - $pair_width) / 2}]
  set west_x [expr {$core_margin + [snap [expr {$slot_x - $core_margin}] $site_width]}]
  if {$index % 2 == 0} {
    set x $west_x
    set orient R180
  } else {
    set x [expr {$core_margin + [snap [expr {$west_x + $sram_width + $pair_channel - $core_margin}] $site_width up]}]
    set orient MX
  }
  place_macro -macro_name $name -location [list $x $sram_row_y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}

# ----------------------------------------------------------------------------
# Descriptor bands
# ----------------------------------------------------------------------------
set m6 [$tech findLayer M6]
foreach band [m6_bands] {
  lassign $band low high
  odb::dbObstruction_create $block $m6 0 [expr {round($low * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($high * $dbu)}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Heights taken by the M6 straps of the grid, with their spacing
proc m6_strap_spans {} {
  global core_margin core_height m6_strap_width m6_strap_spacing m6_strap_pitch m6_strap_offset
  set spans {}
  set pair_height [expr {2 * $m6_strap_width + $m6_strap_spacing}]
  for {set y [expr {$core_margin + $m6_strap_offset}]} {$y < $core_margin + $core_height} \
      {set y [expr {$y + $m6_strap_pitch}]} {
    lappend spans [list $y [expr {$y + $pair_height}]]
  }
  return $spans
}

proc clear_of {y spans clearance} {
  foreach span $spans {
    lassign $span low high
    if {$y > $low - $clearance && $y < $high + $clearance} { return 0 }
  }
  return 1
}

proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# Slots up the west and east edges, M4 and M6 in turn
set slots {}
set layer_index 0
set top_slot [expr {$sram_row_y - $pin_clearance}]
for {set y [expr {$core_margin + $pin_clearance}]} {$y < $top_slot} {set y [expr {$y + $pin_pitch}]} {
  if {![clear_of $y [m6_bands] $pin_clearance]} continue
  set layer [lindex {M4 M6} $layer_index]
  if {$layer eq "M6"} {
    if {![clear_of $y [m6_strap_spans] 0.1]} continue
    set track [on_track $y 0.016 0.064]
  } else {
    set track [on_track $y 0.012 0.048]
  }
  lappend slots [list $layer $track]
  set layer_index [expr {1 - $layer_index}]
}

# Bus bits in order of their bus and index
proc bus_bits {bus} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp "^${bus}\\\[(\[0-9\]+)\\\]\$" $name -> bit]} { lappend bits [list $bit $name] }
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

set west_bits {}
foreach bus $west_pins { set west_bits [concat $west_bits [bus_bits $bus]] }
if {[llength $west_bits] > [llength $slots]} {
  error "floorplan: [llength $west_bits] west pins and only [llength $slots] slots"
}

proc pin_size {layer} {
  global pin_length
  return [list $pin_length [expr {$layer eq "M4" ? 0.024 : 0.032}]]
}

set slot_of {}
foreach name $west_bits slot [lrange $slots 0 [expr {[llength $west_bits] - 1}]] {
  lassign $slot layer y
  place_pin -pin_name $name -layer $layer -location [list 0 $y] -pin_size [pin_size $layer] -force_to_die_boundary
  dict set slot_of $name $slot
}

# Each east pin faces its twin on the west edge, so that a wire crosses the
# channel to the next partition straight.
foreach {east west} $east_twins {
  foreach east_bit [bus_bits $east] {
    regexp {\[([0-9]+)\]} $east_bit -> bit
    lassign [dict get $slot_of "${west}\[$bit\]"] layer y
    place_pin -pin_name $east_bit -layer $layer -location [list $die_width $y] -pin_size [pin_size $layer] -force_to_die_boundary
  }
}

# South edge, on M5 tracks midway between straps
proc m5_clear_x {x} {
  global core_margin m5_strap_width m5_strap_spacing m5_strap_pitch m5_strap_offset
  set origin [expr {$core_margin + $m5_strap_offset}]
  set period [expr {floor(($x - $origin) / $m5_strap_pitch)}]
  set gap [expr {$origin + $period * $m5_strap_pitch + 2 * $m5_strap_width + $m5_strap_spacing}]
  set middle [expr {($gap + $origin + ($period + 1) * $m5_strap_pitch) / 2}]
  return [on_track $middle 0.012 0.048]
}
dict for {name x} $south_pins {
  place_pin -pin_name $name -layer M5 -location [list [m5_clear_x $x] 0] -pin_size {0.024 0.216} -force_to_die_boundary
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "floorplan: pin [$bterm getName] is not placed" }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
set swapped [swap_scan_flops $::env(FLOP_MASTERS) $::env(SCAN_MASTER) scan_en]
puts "floorplan: $swapped flops swapped to $::env(SCAN_MASTER)"

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
set out $::env(STAGE_DIR)
write_db [file join $out floorplan.odb]
set_flow_dont_use
set_flow_rc
read_constraints
stage_report floorplan
