# ----------------------------------------------------------------------------
# settings.tcl : engine top settings by stage of the flow
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set tech_lef     $platform_dir/lef/asap7_tech_1x_201209.lef
set sram_lef     $platform_dir/lef/fakeram_256x128.lef
set sram_lib     $lib_dir/fakeram_256x128.lib
set sram_master  fakeram_256x128
set part_master  fse_subtable

# Liberty corner names used in the file names
array set corner_tag {
  slow    SS
  fast    FF
  typical TT
}

proc engine_seq_lib {corner vt} {
  global lib_dir corner_tag
  return [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_$corner_tag($corner)_nldm_*.lib] 0]
}

# Release of each Liberty group, as the platform names them
array set lib_date {
  AO     211120
  INVBUF 220122
  OA     211120
  SIMPLE 211120
}

proc engine_libs {corner vts} {
  global lib_dir corner_tag lib_date
  set files {}
  foreach vt $vts {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_$corner_tag($corner)_nldm_$lib_date($group).lib.gz
    }
    lappend files [engine_seq_lib $corner $vt]
  }
  return $files
}

proc engine_lefs {vts} {
  global platform_dir
  set files {}
  foreach vt $vts {
    set tag [string map {VT ""} $vt]
    lappend files $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  return $files
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set clock_period_ps 840
set synth_vt        {LVT}
set all_vt          {LVT RVT SLVT}

# DFFHQx4 has no scan twin, so every register maps to DFFHQN for the swap
set synth_dont_use  {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set abc_driver      BUFx2_ASAP7_75t_L
set abc_load        3.898
set tie_high        {TIEHIx1_ASAP7_75t_L H}
set tie_low         {TIELOx1_ASAP7_75t_L L}
set port_buffer     {BUFx2_ASAP7_75t_L A Y}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The strip, west to east: the top's region, then four times a channel and a
# partition, then the tie strip. With a 162 x 150 um partition that is
# 162 + 4 x (10 + 162) + 4 = 854 um by 10 + 150 = 160 um, 5.3 to 1.
set channel_um       10.0
set south_channel_um 10.0
set tie_strip_um     4.0
set core_margin_um   0.54
set sram_channel_um  6.0

# Partition origins snap to 0.432 um in x (sites, M4 and M5 tracks) and to
# 0.192 um in y (M4 and M6 tracks), so that their pins stay on the top's tracks.
set part_grid_x 0.432
set part_grid_y 0.192

# Rows stop this far from every macro
set macro_halo_um 1.0

# A third of M6 is left to the chip in seven bands at the partition's
# heights: one of H/9 centred in the partition's lower third, over its logic
# and pins, and six of H/27, one centred in each sixth of its SRAM row
# (63.96 um above its base, 84 um high). Three bands of H/9 left the SRAM
# pins inside the two upper bands without an M6 row to escape on (run S17).
set reserved_layer M6
set part_sram_row_um {63.96 84.0}
proc reserved_band_spans {part_height} {
  global part_sram_row_um
  lassign $part_sram_row_um row_bottom row_height
  set centre [expr {$part_height / 6.0}]
  set spans [list [list [expr {$centre - $part_height / 18.0}] [expr {$centre + $part_height / 18.0}]]]
  foreach sixth {0 1 2 3 4 5} {
    set centre [expr {$row_bottom + (2 * $sixth + 1) * $row_height / 12.0}]
    lappend spans [list [expr {$centre - $part_height / 54.0}] [expr {$centre + $part_height / 54.0}]]
  }
  return $spans
}
set reserved_bands 7

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Bumps: each rail every 50 um in both directions, VDD and VSS offset by half
# a pitch. A bump is fed as the points on the M9 straps under its 16 um pad.
set bump_pitch_um 50.0
set bump_pad_um   16.0

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# M8 and M9 carry the mesh alone
set signal_layers M2-M7
set clock_layers  M4-M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density   0.60
set place_dont_use  {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4* */DFFLQ*}
set port_buffer_cell BUFx4_ASAP7_75t_L
set core_chains     7
set apb_chain       7
set scan_flop_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set chain_buffer    BUFx2_ASAP7_75t_L
set setup_margin_ps 0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set cts_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer  BUFx12_ASAP7_75t_L
set sram_leaf_buffer BUFx8_ASAP7_75t_L
# Clock gates after synthesis, by drive
set gate_master      ICGx4

# Trunk along the south channel, a repeater at most this far apart, and a
# tap buffer under each partition's clock pin
set trunk_buffer     BUFx12_ASAP7_75t_L
set tap_buffer       BUFx8_ASAP7_75t_L
set trunk_span_um    90.0
set pad_buffer       BUFx4_ASAP7_75t_L
set pad_step_ps      24.0
set pad_rounds       8

# Latency at SS from the partition's clock pin to its port registers, used
# until the partition's Liberty gives it: the mean of its input and result
# registers in its own clock-tree stage (267 to 294 ps)
set part_latency_ps  280.0

set hold_margin_ps   5
# Hold margin of the repair on global routes: run E10 kept 5 ps there and
# came out of routing at -23.0 ps (sign-off, SS)
set route_hold_margin_ps 20
set cts_repair_iterations 60

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set global_route_adjustment {
  M1 0.5
  M2 0.3
  M3 0.15
  M4 0.1
  M5 0.05
  M6 0.05
  M7 0.05
}
# M7 is kept off the reserved band that crosses the top's rows, this far
# beyond each edge of the band (two GCells)
set band_margin_um          1.2

set congestion_iterations   30
set overflow_limit          0
set route_repair_iterations 60
set route_end_iteration     20

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------
set fill_cells {FILLERxp5 FILLER}
