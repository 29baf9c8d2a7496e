# ----------------------------------------------------------------------------
# eco.tcl : fse_subtable threshold-voltage ECO on the routed database
# ----------------------------------------------------------------------------
# The cells on each path that misses setup at the slow corner, on extracted
# parasitics of the routed block, go to the SLVT flavour of the same cell.
# The kit's three flavours share one layout, so no wire changes and the
# extraction stays valid. Extraction drops the router's patches from the
# database, so this stage writes only the list of swaps, eco.swaps, and the
# final stage applies it to the routed database as the router left it. A repair that adds or resizes cells needs the
# changed nets routed again; on this block the router then stopped on
# nets whose guides no longer reached their pins, so that is left out.
source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_SETTINGS)

set out $::env(STAGE_DIR)
load_checkpoint [file join $out routed.odb] 1
set block [ord::get_db_block]

# The feed-through buffers were kept from repair up to routing, and their
# Vt may change from here on
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
}
set db    [ord::get_db]

# The extraction reaches the timer only through a SPEF, read at each corner
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $out eco.spef]
foreach corner [dict keys $::env(FLOW_CORNERS)] {
  read_spef -corner $corner [file join $out eco.spef]
}
stage_report eco_before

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

set slow_corner [lindex [dict keys $::env(FLOW_CORNERS)] 0]
set swaps 0
for {set pass 0} {$pass < $eco_passes} {incr pass} {
  set paths [find_timing_paths -path_delay max -group_path_count $eco_paths -endpoint_path_count 1 \
               -slack_max 0 -corner $slow_corner]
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

set handle [open [file join $out eco.swaps] w]
puts $handle "# instance master, from eco.tcl on routed.odb"
foreach inst [$block getInsts] {
  if {[dict exists $routed_masters [$inst getName]] &&
      [dict get $routed_masters [$inst getName]] ne [[$inst getMaster] getName]} {
    puts $handle "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $handle
stage_report eco
