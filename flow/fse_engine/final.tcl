# ----------------------------------------------------------------------------
# final.tcl : engine fill, final views and timing
# ----------------------------------------------------------------------------
source $::env(ENGINE_FLOW)/settings.tcl
source $::env(ENGINE_FLOW)/load.tcl

set build $::env(ENGINE_BUILD)
engine_read_checkpoint routed.odb
engine_set_rc
engine_read_sdc 1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill only: decap cells added after routing can break spacing to the
# wires above them.
set fill_masters {}
foreach vt $all_vt {
  set tag [string map {VT ""} $vt]
  foreach cell $fill_cells {
    lappend fill_masters ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Database and DEF go out before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

# ----------------------------------------------------------------------------
# Reserved M6 bands
# ----------------------------------------------------------------------------
# odb gives no access to a signal wire's shapes from Tcl, so the routed
# points on the reserved layer are read back from the DEF.
set block [ord::get_db_block]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $reserved_layer} {
    lappend bands [list [$box yMin] [$box yMax]]
  }
}

set handle [open $build/final.def]
set def [read $handle]
close $handle
set nets [string range $def [string first "\nNETS " $def] [string first "\nEND NETS" $def]]
set intruders 0
foreach {match points} [regexp -all -inline "$reserved_layer\\s+((?:\\(\[^)\]*\\)\\s*)+)" $nets] {
  foreach {point y} [regexp -all -inline {\(\s*\S+\s+(\S+)} $points] {
    if {$y eq "*"} continue
    foreach band $bands {
      lassign $band y1 y2
      if {$y > $y1 && $y < $y2} {
        incr intruders
      }
    }
  }
}
puts "final: $intruders routed points on $reserved_layer in the reserved bands"
if {$intruders > 0} {
  error "final: $intruders routed points on $reserved_layer lie in the reserved bands"
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
engine_report_metrics $build/reports/final_metrics.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance input_pin fanout} -digits 1 > $build/reports/final_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance input_pin fanout} -digits 1 > $build/reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow \
  > $build/reports/final_electrical.txt
