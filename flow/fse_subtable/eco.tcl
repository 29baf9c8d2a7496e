# ----------------------------------------------------------------------------
# eco.tcl : fse_subtable threshold-voltage ECO on the routed database
# ----------------------------------------------------------------------------
# The cells on each path that misses setup at the slow corner, on extracted
# parasitics of the routed block, go to the SLVT flavour of the same cell.
# The kit's three flavours share one layout, so no wire changes and the
# extraction stays valid. Extraction drops the router's patches from the
# database, so this stage writes only the list of swaps, eco.swaps, and the
# patch stage applies it to the routed database as the router left it. A repair that adds or resizes cells needs the
# changed nets routed again; on this block the router then stopped on
# nets whose guides no longer reached their pins, so that is left out.
source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_SETTINGS)

# The trim stage runs this script again on the patched database
# (trim.tcl), with its own names for the extraction, reports and swaps
if {![info exists eco_round]} { set eco_round eco }
set eco_source [dict get {eco routed.odb trim patched.odb} $eco_round]
set out $::env(STAGE_DIR)
load_checkpoint [file join $out $eco_source] 1
set block [ord::get_db_block]

# The feed-through buffers were kept from repair up to routing, and their
# Vt may change from here on
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
}
set db    [ord::get_db]

# The extraction reaches the timer only through a SPEF, read at each corner
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $out $eco_round.spef]
foreach corner [dict keys $::env(FLOW_CORNERS)] {
  read_spef -corner $corner [file join $out $eco_round.spef]
}

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when read. Read before the extraction, they
# took a register 53 ps ahead of the mean on global routes (run S12), so
# they are read again on the extracted wires, as the sign-off reads them.
read_constraints 1
set_propagated_clock [all_clocks]
stage_report ${eco_round}_before

# The SLVT twin of a standard cell, or "" for a macro, a tap, a register or
# clock gate (a faster clock-to-output broke hold on scan paths, run S07),
# or a cell that is SLVT already
proc slvt_twin {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master_name -> base flavour]} { return "" }
  if {[regexp {^(TAPCELL|FILLER|SDF|DFF|ICG)} $base]} { return "" }
  return ${base}_ASAP7_75t_SL
}

set routed_masters {}
foreach inst [$block getInsts] { dict set routed_masters [$inst getName] [[$inst getMaster] getName] }

# The sign-off read 0.4 ps less setup than this stage on the same
# extraction (run S13)
set eco_setup_margin 3
set slow_corner [lindex [dict keys $::env(FLOW_CORNERS)] 0]
set swaps 0
for {set pass 0} {$pass < $eco_passes} {incr pass} {
  set paths [find_timing_paths -path_delay max -group_path_count $eco_paths -endpoint_path_count 1 \
               -slack_max $eco_setup_margin -corner $slow_corner]
  if {![llength $paths]} { break }
  set worst [get_property [lindex $paths 0] slack]
  set swapped 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "" || $inst eq "NULL"} continue
      set twin [slvt_twin [[$inst getMaster] getName]]
      if {$twin eq ""} continue
      set master [$db findMaster $twin]
      if {$master eq "NULL"} continue
      $inst swapMaster $master
      incr swapped
    }
  }
  puts [format "eco: pass %d, %d paths from %.1f ps, %d cells to SLVT" $pass [llength $paths] \
    $worst $swapped]
  incr swaps $swapped
  if {!$swapped} { break }
}
puts "eco: $swaps cells to SLVT"

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
# The driver of each pin over its slew limit goes to SLVT, whose output edge
# is faster on the same wire. Routing detours left 3 pins of run S13 up to
# 25 ps over the limit.
proc slew_violators {} {
  set found {}
  with_output_to_variable text { report_check_types -max_slew -violators }
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    lappend found $pin
  }
  return $found
}
set slew_swaps 0
foreach name [lsort -unique [slew_violators]] {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction==output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {$inst eq "" || $inst eq "NULL"} continue
    set twin [slvt_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      puts "eco: slew at $name, driver [$inst getName] ([[$inst getMaster] getName]) has no faster twin"
      continue
    }
    $inst swapMaster [$db findMaster $twin]
    incr slew_swaps
  }
}
puts "eco: $slew_swaps slew drivers to SLVT, [llength [slew_violators]] pins left over the limit"

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# Cells on a path within the hold margin go one flavour slower, SLVT to LVT
# to RVT, and each swap stays only if every path through the cell keeps the
# setup margin and no pin goes over its slew limit. The input registers of the request bits missed hold by up to
# 2.9 ps at SS in the sign-off of run S13.
proc slower_twin {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master_name -> base flavour]} { return "" }
  if {[regexp {^(TAPCELL|FILLER|SDF|DFF|ICG)} $base]} { return "" }
  return [expr {$flavour eq "SL" ? "${base}_ASAP7_75t_L" : "${base}_ASAP7_75t_R"}]
}

proc setup_through {name} {
  set paths [find_timing_paths -path_delay max -through [get_cells $name] -group_path_count 1]
  if {![llength $paths]} { return 1.0 }
  return [get_property [lindex $paths 0] slack]
}

# The sign-off read 1.9 ps less hold than this stage on the same extraction
# (run S13)
set eco_hold_margin 5
set hold_swaps 0
set slew_left [llength [slew_violators]]
for {set pass 0} {$pass < $eco_passes} {incr pass} {
  set paths [find_timing_paths -path_delay min -group_path_count $eco_paths -endpoint_path_count 1 \
               -slack_max $eco_hold_margin]
  if {![llength $paths]} { break }
  set worst [get_property [lindex $paths 0] slack]

  # Every timing query after a swap leaves the paths found before it stale
  set candidates {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst ne "" && $inst ne "NULL" && $inst ni $candidates} { lappend candidates $inst }
    }
  }
  set swapped 0
  foreach inst $candidates {
    set old_master [$inst getMaster]
    set twin [slower_twin [$old_master getName]]
    if {$twin eq ""} continue
    $inst swapMaster [$db findMaster $twin]
    if {[setup_through [$inst getName]] < $eco_setup_margin || [llength [slew_violators]] > $slew_left} {
      $inst swapMaster $old_master
      continue
    }
    incr swapped
  }
  puts [format "eco: hold pass %d, %d paths from %.1f ps, %d cells slower" $pass [llength $paths] \
    $worst $swapped]
  incr hold_swaps $swapped
  if {!$swapped} { break }
}
puts "eco: $hold_swaps cells slower for hold"

set handle [open [file join $out $eco_round.swaps] w]
puts $handle "# instance master, from eco.tcl on $eco_source"
foreach inst [$block getInsts] {
  if {[dict exists $routed_masters [$inst getName]] &&
      [dict get $routed_masters [$inst getName]] ne [[$inst getMaster] getName]} {
    puts $handle "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $handle
stage_report $eco_round
