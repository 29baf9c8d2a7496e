# ----------------------------------------------------------------------------
# abstract.tcl : fse_engine LEF and Liberty views of the signed-off top
# ----------------------------------------------------------------------------
source $::env(ENGINE_FLOW)/settings.tcl
source $::env(ENGINE_FLOW)/load.tcl

set build  $::env(ENGINE_BUILD)
set design fse_engine

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
if {![info exists ::env(VIEW_CORNER)]} {
  # The bands are opened in the abstract below, so a routed point in them
  # would be hidden from the chip: such a layout gets no abstract.
  set handle [open $build/reports/reserved_bands.txt]
  set intruders [llength [split [string trim [read $handle]] \n]]
  close $handle
  if {$intruders} {
    error "abstract: $intruders routed points on $reserved_layer in the reserved bands (reports/reserved_bands.txt)"
  }

  read_db $build/final.odb
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $reserved_layer} {
      lappend bands [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set bands [lsort -real -index 0 $bands]
  if {[llength $bands] != $reserved_bands} {
    error "abstract: [llength $bands] $reserved_layer bands in final.odb, not $reserved_bands"
  }

  set lef $build/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # The bloated abstract covers the whole of every layer in use, M6 too. Each
  # M6 obstruction is cut at the bands, so that the chip can route its
  # descriptor buses there.
  set handle [open $lef]
  set lines [split [read $handle] \n]
  close $handle
  set text {}
  set in_obstruction 0
  set layer ""
  set cut 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
    if {[regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
    regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
    if {$layer ne $reserved_layer ||
        ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      lappend text $line
      continue
    }
    if {!$in_obstruction} {
      foreach band $bands {
        lassign $band band_bottom band_top
        if {$y2 > $band_bottom && $y1 < $band_top} { error "abstract: pin shape in a band: $line" }
      }
      lappend text $line
      continue
    }
    set bottom $y1
    foreach band $bands {
      lassign $band band_bottom band_top
      if {$band_top <= $bottom || $band_bottom >= $y2} continue
      if {$band_bottom > $bottom} {
        lappend text [format "%sRECT  %s %s %s %s ;" $indent $x1 $bottom $x2 $band_bottom]
      }
      set bottom $band_top
      incr cut
    }
    if {$bottom < $y2} {
      lappend text [format "%sRECT  %s %s %s %s ;" $indent $x1 $bottom $x2 $y2]
    }
  }
  if {!$cut} { error "abstract: no $reserved_layer obstruction of $lef crosses a band" }
  set handle [open $lef w]
  puts -nonewline $handle [join $text \n]
  close $handle
  foreach band $bands {
    puts [format "abstract: %s open from %.3f to %.3f um" $reserved_layer {*}$band]
  }
  exit
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
# One corner a session: with several loaded, every view gets the slow
# clock-to-output. The partition is timed by the view that the top was
# signed off with, at the same corner.
set corner  $::env(VIEW_CORNER)
set process $corner_tag($corner)
define_corners $corner
foreach lib [engine_libs $corner $all_vt] {
  read_liberty -corner $corner $lib
}
read_liberty -corner $corner $sram_lib
read_liberty -corner $corner $::env(VIEW_PART_LIB)
read_db $build/final.odb
set_thread_count $::env(ENGINE_THREADS)

# The func mode as signed off. The constraints have no switch for the
# driving cell, which write_timing_model would count into every arc, so the
# command is left out for this session.
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::SIGNOFF_MODE     func
set ::scan_en_free     0
set ::clock_tree_built 1
source $::env(ENGINE_SDC)

read_spef $::env(VIEW_SPEF)
report_parasitic_annotation

write_timing_model -library_name ${design}_$corner -cell_name $design \
  $build/${design}_$corner.lib

# ----------------------------------------------------------------------------
# Clock insertion delay
# ----------------------------------------------------------------------------
# Latency of the top's own registers from each clock pin: the mean that the
# port budgets count from, and the earliest and latest register. Registers
# inside the partitions are left out. Without the driving cell the latency
# counts from an ideal edge at the pin. The sign-off's mean counts the
# constraints' BUFx4 as well, 35.3 ps more at SS in run E10.
set handle [open $build/${design}_$corner.clock w]
puts $handle "# fse_engine clock latency from an ideal edge at each clock pin, $corner corner ($process extraction), written by abstract.tcl"
foreach clock_name {clk pclk} {
  lassign [::clock_arrival::measure $clock_name] name clock_pins clock_means
  set latencies {}
  dict for {pin corners} $clock_pins {
    lappend latencies [expr {[dict get $corners $corner] * 1e12}]
  }
  if {![llength $latencies]} { error "abstract: $clock_name reaches no register" }
  set latencies [lsort -real $latencies]
  puts $handle [format "%-4s mean_latency_ps %.1f" $clock_name [expr {[dict get $clock_means $corner] * 1e12}]]
  puts $handle [format "%-4s earliest_ps     %.1f" $clock_name [lindex $latencies 0]]
  puts $handle [format "%-4s latest_ps       %.1f" $clock_name [lindex $latencies end]]
  puts $handle [format "%-4s clock_pins      %d" $clock_name [llength $latencies]]
}
close $handle
