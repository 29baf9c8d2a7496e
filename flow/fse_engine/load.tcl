# ----------------------------------------------------------------------------
# load.tcl : libraries and corners for the engine's OpenROAD stages
# ----------------------------------------------------------------------------

proc engine_read_lefs {} {
  global tech_lef sram_lef all_vt
  read_lef $tech_lef
  foreach lef [engine_lefs $all_vt] {
    read_lef $lef
  }
  read_lef $sram_lef
  read_lef $::env(ENGINE_PART_LEF)
}

# The partition is timed by its own Liberty once its flow has written it,
# and is a black box for timing before that.
proc engine_read_liberty {} {
  global all_vt sram_lib
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [engine_libs $corner $all_vt] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $sram_lib
    set part_lib [engine_env ENGINE_PART_LIB_[string toupper $corner]]
    if {$part_lib ne ""} {
      read_liberty -corner $corner $part_lib
    }
  }
}

proc engine_env {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

proc engine_read_checkpoint {name {timing 1}} {
  if {$timing} {
    engine_read_liberty
  }
  read_db $::env(ENGINE_BUILD)/$name
  set_thread_count $::env(ENGINE_THREADS)
}

# The func mode with scan_en left free, so that repair sees shift paths too
proc engine_read_sdc {{tree_built 0}} {
  set ::SIGNOFF_MODE func
  set ::scan_en_free 1
  set ::clock_tree_built $tree_built
  source $::env(ENGINE_SDC)
}

proc engine_set_rc {} {
  global platform_dir signal_layers clock_layers
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  # M8 and M9 carry only the mesh; the extraction rules' values stand in for
  # the platform's missing ones, which stop the drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
}

# Lookup pins on the west edge below the SRAM row, all others on the south
# edge of the top's region, none east or north. Placement repeats this once
# the cells have a place, with the power grid built.
proc engine_place_pins {{grid_built 1}} {
  global part_master sram_master
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set die_width  [expr {[$die xMax] / double($dbu)}]
  set die_height [expr {[$die yMax] / double($dbu)}]

  set top_width  [expr {[[[ord::get_db] findMaster $part_master] getWidth] / double($dbu)}]
  set sram_y $die_height
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      set sram_y [expr {min($sram_y, [[$inst getBBox] yMin] / double($dbu))}]
    }
  }

  set west_top   [expr {$sram_y - 2.0}]
  set south_east [expr {$top_width - 1.0}]
  set west_pins  [concat [get_ports lkp_*] [get_ports res_*]]
  set south_pins {}
  foreach port [get_ports *] {
    if {[lsearch -exact $west_pins $port] < 0} {
      lappend south_pins $port
    }
  }
  # The M5 straps reach the south edge, and the pin placer does not see
  # them: 20 south pins stood beside a strap, each a spacing marker in run
  # E10. Each strap, with a track on either side, is left out.
  set strap_excludes {}
  set margin 0.15
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box yMin] > 0} continue
        set x1 [expr {[$box xMin] / double($dbu) - $margin}]
        set x2 [expr {[$box xMax] / double($dbu) + $margin}]
        if {$x2 < 1.0 || $x1 > $south_east} continue
        lappend strap_excludes -exclude [format "bottom:%.3f-%.3f" [expr {max($x1, 0.0)}] $x2]
      }
    }
  }
  if {$grid_built && ![llength $strap_excludes]} { error "engine_place_pins: no M5 strap reaches the south edge" }
  puts "engine_place_pins: [expr {[llength $strap_excludes] / 2}] M5 straps left out of the south edge"

  set_io_pin_constraint -pin_names $west_pins  -region left:2-$west_top
  set_io_pin_constraint -pin_names $south_pins -region bottom:1-$south_east
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
    -exclude top:* -exclude right:* \
    -exclude left:$west_top-$die_height \
    -exclude bottom:$south_east-$die_width {*}$strap_excludes
}

# Cell count, SLVT share, utilization of the top's region and slack
proc engine_report_metrics {file} {
  global part_master
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set top_width [expr {[[[ord::get_db] findMaster $part_master] getWidth] / double($dbu)}]
  set core [$block getCoreArea]

  set cells 0
  set slvt 0
  set flops 0
  set scan 0
  set region_cells_um2 0.0
  set region_blocked_um2 0.0
  set cell_um2 0.0
  set macro_um2 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set box [$inst getBBox]
    set area [expr {[$box getDX] * double([$box getDY]) / $dbu / $dbu}]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {[$master isBlock]} {
      set macro_um2 [expr {$macro_um2 + $area}]
      if {$centre_x < $top_width} {
        set region_blocked_um2 [expr {$region_blocked_um2 + $area}]
      }
      continue
    }
    set cell_um2 [expr {$cell_um2 + $area}]
    if {$centre_x < $top_width} {
      set region_cells_um2 [expr {$region_cells_um2 + $area}]
    }
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
    if {[string match DFF* $name] || [string match SDF* $name]} {
      incr flops
    }
    if {[string match SDF* $name]} {
      incr scan
    }
  }
  set region_um2 [expr {$top_width * [$core dy] / double($dbu) - $region_blocked_um2}]
  set core_um2 [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

  sta::worst_slack_cmd max
  set setup_ps [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  set tns_ps   [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]
  set hold_ps  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]

  set lines {}
  lappend lines [format "cells                 %d" $cells]
  lappend lines [format "flops                 %d" $flops]
  lappend lines [format "scan_flops            %d" $scan]
  lappend lines [format "slvt_cells            %d" $slvt]
  lappend lines [format "slvt_pct              %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
  lappend lines [format "cell_area_um2         %.1f" $cell_um2]
  lappend lines [format "top_region_util_pct   %.1f" [expr {100.0 * $region_cells_um2 / $region_um2}]]
  lappend lines [format "core_util_pct         %.1f" [expr {100.0 * ($cell_um2 + $macro_um2) / $core_um2}]]
  lappend lines [format "setup_wns_slow_ps     %.1f" $setup_ps]
  lappend lines [format "setup_tns_slow_ps     %.1f" $tns_ps]
  lappend lines [format "hold_wns_fast_ps      %.1f" $hold_ps]
  set handle [open $file w]
  puts $handle [join $lines "\n"]
  close $handle
  puts [join $lines "\n"]
}
