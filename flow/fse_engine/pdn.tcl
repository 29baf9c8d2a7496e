# ----------------------------------------------------------------------------
# pdn.tcl : engine power grid and bump feed points
# ----------------------------------------------------------------------------
source $::env(ENGINE_FLOW)/settings.tcl
source $::env(ENGINE_FLOW)/load.tcl

set build $::env(ENGINE_BUILD)
engine_read_checkpoint floorplan.odb 0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Reserved bands
# ----------------------------------------------------------------------------
# M6 strap pairs stand in every free gap between the reserved bands, about
# 7.7 um apart as in the three-band grid of runs E10 to E21 (five to a gap
# of 33 um), and at least one pair in each gap, so that the M5 straps carry
# current across half a band at most. The floorplan's M6 obstructions give
# the bands.
set part_y ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $part_master} {
    set part_y [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
    set part_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    break
  }
}

set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $reserved_layer} {
    lappend bands [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
if {[llength $bands] != $reserved_bands} {
  error "expected $reserved_bands reserved $reserved_layer bands, found [llength $bands]"
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2, M5 and M6 straps in the top's region and channels, M7
# over the whole strip, and the M8 and M9 mesh that the bumps feed.
define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 every 2.7 um: at 5.4 um the rails between the straps dropped 6.5% of
# VDD in the sequencer's cells of the top's region (run E09, placement,
# with every top strap as a source)
add_pdn_stripe -grid core -layer M5 -width 0.312 -spacing 0.072 -pitch 2.7 -offset 0.3 -extend_to_boundary

set m6_width   0.544
set m6_spacing 0.544
set m6_pair    [expr {2 * $m6_width + $m6_spacing}]
set m6_step    7.72
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
# One strap pair a call, at a pitch beyond the core's height
set m6_pitch [expr {2 * ($core_top - $core_y)}]
set gaps {}
set low $core_y
foreach band [lsort -real -index 0 $bands] {
  lappend gaps [list $low [lindex $band 0]]
  set low [lindex $band 1]
}
lappend gaps [list $low $core_top]
set m6_pairs 0
foreach gap $gaps {
  lassign $gap low high
  set room [expr {$high - $low - 0.6}]
  if {$room < $m6_pair} continue
  set count [expr {max(1, int(ceil(($room - $m6_pair) / $m6_step)))}]
  for {set pair 0} {$pair < $count} {incr pair} {
    set centre [expr {$low + ($high - $low) * (2 * $pair + 1) / (2.0 * $count)}]
    add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
      -pitch $m6_pitch -offset [expr {$centre - $m6_pair / 2.0 - $core_y}] -extend_to_boundary
    incr m6_pairs
  }
}
puts "pdn: $m6_pairs M6 strap pairs in [llength $gaps] gaps between the reserved bands"

add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.0 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 1.0 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default pitch break the spacing rule, V8 cuts the wire rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# SRAM supply pins are M4 bars under the core's M5 straps
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

# Partition supply pins are M6 bars under the core's M7 straps
define_pdn_grid -name partition -macro -cells $part_master -voltage_domains CORE \
  -orient {R0} -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# ----------------------------------------------------------------------------
# Reserved bands stay clear
# ----------------------------------------------------------------------------
set intruders 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne $reserved_layer} continue
      foreach band $bands {
        lassign $band y1 y2
        if {[$box yMax] > round($y1 * $dbu) && [$box yMin] < round($y2 * $dbu)} {
          incr intruders
        }
      }
    }
  }
}
if {$intruders > 0} {
  error "$intruders supply shapes on $reserved_layer lie in the reserved bands"
}

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------
# VDD bumps sit on a 50 um grid offset by a quarter pitch in x and y, VSS
# bumps on the same grid offset by a further half pitch, so each rail has a
# bump every 50 um. A bump feeds every M9 strap of its net under its pad, at
# points 4 um apart along the strap.
set die [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc strap_centres {net layer_name} {
  global dbu
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ne $layer_name} continue
      lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  return [lsort -unique $centres]
}

set half_pad [expr {$bump_pad_um / 2.0}]
set sources {}
foreach net_name {VDD VSS} start {0.25 0.75} {
  set straps [strap_centres [$block findNet $net_name] M9]
  set points {}
  set bumps 0
  for {set bump_x [expr {$start * $bump_pitch_um}]} {$bump_x < $die_width} {set bump_x [expr {$bump_x + $bump_pitch_um}]} {
    for {set bump_y [expr {$start * $bump_pitch_um}]} {$bump_y < $die_height} {set bump_y [expr {$bump_y + $bump_pitch_um}]} {
      set fed 0
      foreach strap $straps {
        lassign $strap x y_min y_max
        if {abs($x - $bump_x) > $half_pad} continue
        foreach along {-6.0 -2.0 2.0 6.0} {
          set y [expr {$bump_y + $along}]
          if {$y <= $y_min || $y >= $y_max} continue
          lappend points [list $x $y]
          set fed 1
        }
      }
      if {!$fed} {
        error [format "no %s strap under the bump at %.1f %.1f" $net_name $bump_x $bump_y]
      }
      incr bumps
    }
  }
  dict set sources $net_name $points
  puts [format "%s: %d bumps, %d feed points on M9" $net_name $bumps [llength $points]]
}

# signoff's [power] sources
set handle [open $build/power_sources.toml w]
puts $handle "# power.sources of fse_engine, written by flow/fse_engine/pdn.tcl"
puts $handle "\[power\]"
dict for {net_name points} $sources {
  set items {}
  foreach point $points {
    lappend items [format {["M9", %.3f, %.3f]} {*}$point]
  }
  puts $handle "sources.$net_name = \[\n  [join $items ",\n  "]\n\]"
}
close $handle

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/pdn.odb
