# ----------------------------------------------------------------------------
# report.tcl : stage report of timing, area, cells and Vt mix
# ----------------------------------------------------------------------------

# Standard cells by kind; fill and decap are left out, taps counted apart
proc cell_census {} {
  set census [dict create cells 0 area 0.0 taps 0 tap_area 0.0 macros 0 macro_area 0.0 \
                flops 0 gates 0 buffers 0 inverters 0 slvt 0 lvt 0 rvt 0]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict incr census macros
      dict set census macro_area [expr {[dict get $census macro_area] + $area}]
      continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} continue
    if {[string match TAPCELL* $name]} {
      dict incr census taps
      dict set census tap_area [expr {[dict get $census tap_area] + $area}]
      continue
    }
    dict incr census cells
    dict set census area [expr {[dict get $census area] + $area}]
    switch -regexp -- $name {
      {^(SDF|DFF|ICG)} { dict incr census flops }
      {^(BUF|HB)}      { dict incr census buffers }
      {^INV}           { dict incr census inverters }
      default          { dict incr census gates }
    }
    switch -glob -- $name {
      *_ASAP7_75t_SL { dict incr census slvt }
      *_ASAP7_75t_L  { dict incr census lvt }
      *_ASAP7_75t_R  { dict incr census rvt }
    }
  }
  return $census
}

proc core_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
}

# Setup and hold summary; the slow corner is named first in FLOW_CORNERS
proc timing_summary {} {
  set slow [lindex [dict keys $::env(FLOW_CORNERS)] 0]
  return [list \
    setup_wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    setup_tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
    hold_wns  [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
    slow      $slow]
}

proc stage_report {stage} {
  set file [open [file join $::env(STAGE_DIR) ${stage}_report.txt] w]
  set census [cell_census]
  set cells [dict get $census cells]
  set used [expr {[dict get $census area] + [dict get $census tap_area] + [dict get $census macro_area]}]
  set timing [timing_summary]

  puts $file [string repeat - 76]
  puts $file "$::env(DESIGN_NAME) after $stage"
  puts $file [string repeat - 76]
  puts $file [format "%-28s %12s" "setup WNS (ps)"    [dict get $timing setup_wns]]
  puts $file [format "%-28s %12s" "setup TNS (ps)"    [dict get $timing setup_tns]]
  puts $file [format "%-28s %12s" "hold WNS (ps)"     [dict get $timing hold_wns]]
  puts $file [format "%-28s %12d" "standard cells"    $cells]
  puts $file [format "%-28s %12.1f" "cell area (um2)" [dict get $census area]]
  foreach kind {flops gates buffers inverters} {
    puts $file [format "%-28s %12d" "  $kind" [dict get $census $kind]]
  }
  puts $file [format "%-28s %12d" "taps"              [dict get $census taps]]
  puts $file [format "%-28s %12d" "macros"            [dict get $census macros]]
  puts $file [format "%-28s %12.1f" "core area (um2)" [core_area]]
  puts $file [format "%-28s %12.1f" "utilization (%)" [expr {100.0 * $used / [core_area]}]]
  foreach {kind label} {rvt RVT lvt LVT slvt SLVT} {
    set share [expr {$cells ? 100.0 * [dict get $census $kind] / $cells : 0}]
    puts $file [format "%-28s %12d %6.1f%%" "  $label cells" [dict get $census $kind] $share]
  }
  close $file

  set slow [dict get $timing slow]
  report_checks -path_delay max -scenes $slow -group_path_count 5 -fields {slew cap fanout} \
    -format full_clock_expanded >> [file join $::env(STAGE_DIR) ${stage}_report.txt]
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
    >> [file join $::env(STAGE_DIR) ${stage}_report.txt]

  puts "$stage: setup WNS [dict get $timing setup_wns] ps, TNS [dict get $timing setup_tns] ps,\
    hold WNS [dict get $timing hold_wns] ps, $cells cells,\
    [format %.1f [expr {100.0 * $used / [core_area]}]]% utilization,\
    SLVT [format %.1f [expr {$cells ? 100.0 * [dict get $census slvt] / $cells : 0}]]%"
}
