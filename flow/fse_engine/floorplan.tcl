# ----------------------------------------------------------------------------
# floorplan.tcl : engine strip, macros, pins and blockages
# ----------------------------------------------------------------------------
source $::env(ENGINE_FLOW)/settings.tcl
source $::env(ENGINE_FLOW)/load.tcl

set build $::env(ENGINE_BUILD)
engine_read_lefs
engine_read_liberty
read_verilog $build/synth.v
link_design fse_engine

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set part_lib_master [[ord::get_db] findMaster $part_master]
set part_width  [expr {[$part_lib_master getWidth] / double($dbu)}]
set part_height [expr {[$part_lib_master getHeight] / double($dbu)}]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $part_master} {
    lappend partitions [list [$inst getName] $inst]
  }
}
set partitions [lsort -index 0 $partitions]
if {[llength $partitions] != 4} {
  error "expected four $part_master instances, found [llength $partitions]"
}

# The top's region is as wide as a partition
set top_width $part_width
set part_y    [snap_up $south_channel_um $part_grid_y]

set part_x {}
set x [expr {$top_width + $channel_um}]
foreach entry $partitions {
  set x [snap_up $x $part_grid_x]
  lappend part_x $x
  set x [expr {$x + $part_width + $channel_um}]
}
set strip_x   [expr {[lindex $part_x end] + $part_width}]
set die_width  [snap_up [expr {$strip_x + $tie_strip_um}] $part_grid_x]
set die_height [expr {$part_y + $part_height}]

puts [format "Floorplan: partition %.3f x %.3f um, die %.3f x %.3f um, aspect %.2f" \
  $part_width $part_height $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_um $core_margin_um \
    [expr {$die_width - $core_margin_um}] [expr {$die_height - $core_margin_um}]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
foreach entry $partitions x $part_x {
  place_inst -name [lindex $entry 0] -location [list $x $part_y] \
    -orientation R0 -status FIRM
}

# ----------------------------------------------------------------------------
# Filter SRAMs
# ----------------------------------------------------------------------------
# Pairs face each other across a channel that holds their bank's logic: the
# west SRAM is turned R180 and the east one mirrored MX, so both pin edges
# face the channel with clock and address at its south end.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [list [$inst getName] $inst]
  }
}
set srams [lsort -dictionary -index 0 $srams]
if {[llength $srams] != 8} {
  error "expected eight $sram_master instances, found [llength $srams]"
}

set sram_master_obj [[ord::get_db] findMaster $sram_master]
set sram_width  [expr {[$sram_master_obj getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master_obj getHeight] / double($dbu)}]

# Flipped in y, the SRAM's M4 pins fall on the tracks when its bottom edge
# sits half a pitch (0.024 um) off the 0.048 um grid.
set sram_y [expr {[snap_down [expr {$die_height - $sram_height - 0.024}] 0.048] + 0.024}]

set pair_pitch [expr {$top_width / 4.0}]
set pair_width [expr {2 * $sram_width + $sram_channel_um}]
for {set pair 0} {$pair < 4} {incr pair} {
  set west_x [snap_down [expr {$pair * $pair_pitch + ($pair_pitch - $pair_width) / 2.0}] 0.054]
  set east_x [expr {$west_x + $sram_width + $sram_channel_um}]
  place_inst -name [lindex $srams [expr {2 * $pair}] 0] \
    -location [list $west_x $sram_y] -orientation R180 -status FIRM
  place_inst -name [lindex $srams [expr {2 * $pair + 1}] 0] \
    -location [list $east_x $sram_y] -orientation MX -status FIRM
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
# The partition's tap master: the sign-off's well check counts as taps only
# the masters that the top places itself, and took every well inside the
# partitions for untapped while the top used the L twin (run E12)
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo_um \
  -halo_width_y $macro_halo_um

# ----------------------------------------------------------------------------
# Reserved M6 bands
# ----------------------------------------------------------------------------
set reserved {}
foreach span [reserved_band_spans $part_height] {
  lassign $span low high
  lappend reserved [list [expr {$part_y + $low}] [expr {$part_y + $high}]]
}

set tech_layer [[[ord::get_db] getTech] findLayer $reserved_layer]
foreach band $reserved {
  lassign $band y1 y2
  odb::dbObstruction_create $block $tech_layer 0 [expr {round($y1 * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($y2 * $dbu)}]
  puts [format "Reserved %s band: y %.3f to %.3f um" $reserved_layer $y1 $y2]
}

# ----------------------------------------------------------------------------
# Tie cells of the east end
# ----------------------------------------------------------------------------
# u_subtable3's result inputs face the east edge. Each gets its own tie cell
# in the strip at the pin's height, fixed before the strip is blocked.
set east_part [lindex $partitions end 1]
set site       [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
array set row_orient {}
foreach row [$block getRows] {
  set row_orient([expr {round([lindex [$row getOrigin] 1] / double($dbu) / $row_height)}]) [$row getOrient]
}

# Row ends take two sites at each end of a strip row
set strip_first [snap_up [expr {$strip_x + $macro_halo_um + 2 * $site_width}] $site_width]
set strip_last  [expr {$die_width - $core_margin_um - 2 * $site_width}]
array set used {}
set east_ties 0
foreach iterm [$east_part getITerms] {
  if {![string match "rsp_in_lanes*" [[$iterm getMTerm] getName]]} continue
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  set driver ""
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal] && [string match "TIELO*" [[[$candidate getInst] getMaster] getName]]} {
      set driver [$candidate getInst]
    }
  }
  if {$driver eq ""} {
    error "[$iterm getName] is not driven by a tie cell"
  }
  if {[llength [$net getITerms]] != 2} {
    error "tie net [$net getName] has loads besides [$iterm getName]"
  }
  set box [$iterm getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set row [expr {int(floor($pin_y / $row_height))}]
  set width [expr {[[$driver getMaster] getWidth] / double($dbu)}]
  set placed 0
  foreach step {0 1 -1 2 -2 3 -3} {
    set candidate_row [expr {$row + $step}]
    if {![info exists used($candidate_row)]} {
      set used($candidate_row) $strip_first
    }
    set x $used($candidate_row)
    if {[info exists row_orient($candidate_row)] && $x + $width <= $strip_last} {
      set orient $row_orient($candidate_row)
      place_inst -name [$driver getName] \
        -location [list $x [expr {$candidate_row * $row_height}]] \
        -orientation $orient -status FIRM
      set used($candidate_row) [expr {$x + $width}]
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "no room in the tie strip for [$driver getName]"
  }
  incr east_ties
}
puts "Tie cells placed in the east strip: $east_ties"

# ----------------------------------------------------------------------------
# Placement blockages
# ----------------------------------------------------------------------------
# Top cells stay in the top's region, the channels and the strip. The
# partitions are macros already.
foreach x $part_x {
  odb::dbBlockage_create $block [expr {round($x * $dbu)}] [expr {round($part_y * $dbu)}] \
    [expr {round(($x + $part_width) * $dbu)}] [expr {round($die_height * $dbu)}]
}

# The strip is an exclusive region that holds its tie cells and the row
# ends alone. A blockage there would leave those fixed cells outside the rows.
set strip [odb::dbRegion_create $block tie_strip]
$strip setRegionType EXCLUSIVE
odb::dbBox_create $strip [expr {round($strip_x * $dbu)}] 0 \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
set strip_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] >= round($strip_x * $dbu)} {
    $strip addInst $inst
    incr strip_cells
  }
}
puts "Cells in the tie strip: $strip_cells"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
engine_place_pins 0

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
set handle [open $build/reports/floorplan.txt w]
puts $handle [format "die_um            %.3f x %.3f" $die_width $die_height]
puts $handle [format "aspect            %.2f" [expr {$die_width / $die_height}]]
puts $handle [format "top_region_um     0 to %.3f" $top_width]
foreach entry $partitions x $part_x {
  puts $handle [format "%-17s %.3f %.3f" [lindex $entry 0] $x $part_y]
}
foreach entry $srams {
  set inst [lindex $entry 1]
  puts $handle [format "%-40s %s %.3f %.3f" [lindex $entry 0] [$inst getOrient] \
    [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}]]
}
set previous [expr {$top_width}]
foreach x $part_x {
  puts $handle [format "channel_um        %.3f" [expr {$x - $previous}]]
  set previous [expr {$x + $part_width}]
}
puts $handle [format "south_channel_um  %.3f" $part_y]
puts $handle [format "tie_strip_um      %.3f" [expr {$die_width - $strip_x}]]
foreach band $reserved {
  puts $handle [format "reserved_M6_um    %.3f %.3f" {*}$band]
}
close $handle

write_db $build/floorplan.odb
