# ----------------------------------------------------------------------------
# final.tcl : engine fill, final views and timing
# ----------------------------------------------------------------------------
source $::env(ENGINE_FLOW)/settings.tcl
source $::env(ENGINE_FLOW)/load.tcl

set build $::env(ENGINE_BUILD)

if {[info exists ::env(ENGINE_ECO_ONLY)]} {
engine_read_checkpoint routed.odb
engine_set_rc
engine_read_sdc 1

# ----------------------------------------------------------------------------
# Threshold-voltage ECO
# ----------------------------------------------------------------------------
# Every cell on the paths that miss setup at SS, on the routed top's own
# extraction, goes to its SLVT twin, which shares the layout: no wire
# changes, and the extraction stays valid. Up to ten passes of 100 paths.
# Extraction drops the router's patches from the database, so the search
# runs in a session of its own (this script with ENGINE_ECO_ONLY set), which
# writes the list of swaps; this session applies it to the routed database
# as the router left it.
set eco_passes 10
set eco_paths  100
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco.spef
}
engine_report_metrics $build/reports/eco_before_metrics.txt

# Registers and clock gates keep their flavour: a faster clock-to-output
# broke hold on scan paths in the partition (run S07)
proc slvt_twin {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master_name -> base flavour]} { return "" }
  if {[regexp {^(TAPCELL|FILLER|SDF|DFF|ICG)} $base]} { return "" }
  return ${base}_ASAP7_75t_SL
}

set db [ord::get_db]
set routed_masters {}
foreach inst [[ord::get_db_block] getInsts] { dict set routed_masters [$inst getName] [[$inst getMaster] getName] }
set swaps 0
for {set pass 0} {$pass < $eco_passes} {incr pass} {
  set paths [find_timing_paths -path_delay max -group_path_count $eco_paths -endpoint_path_count 1 \
               -slack_max 0 -corner slow]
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
  puts [format "eco: pass %d, %d paths from %.1f ps, %d cells to SLVT" $pass [llength $paths] $worst $swapped]
  incr swaps $swapped
  if {!$swapped} { break }
}
puts "eco: $swaps cells to SLVT"
engine_report_metrics $build/reports/eco_metrics.txt
set handle [open $build/eco.swaps w]
puts $handle "# instance master, from the ECO session of final.tcl on routed.odb"
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $routed_masters [$inst getName]] &&
      [dict get $routed_masters [$inst getName]] ne [[$inst getMaster] getName]} {
    puts $handle "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $handle

exit
}

# The ECO's search, in a session of its own
set ::env(ENGINE_ECO_ONLY) 1
exec openroad -no_init -no_splash -exit -threads $::env(ENGINE_THREADS) [info script] >& $build/logs/eco.log
unset ::env(ENGINE_ECO_ONLY)

engine_read_checkpoint routed.odb
engine_set_rc
engine_read_sdc 1

set db    [ord::get_db]
set block [ord::get_db_block]

# A net that bears the name of an instance (the trunk's, from the clock tree
# stage of run E10) is illegal in Verilog, and sign-off could not read the
# netlist: such nets take a suffix. The tree stage names them apart now.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "final: $renamed nets renamed apart from instances"

set swaps 0
set handle [open $build/eco.swaps]
foreach line [split [read $handle] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  lassign [split [string trim $line] " "] name master_name
  set inst   [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} { error "final: eco.swaps names $name $master_name, which do not exist" }
  $inst swapMaster $master
  incr swaps
}
close $handle
puts "final: $swaps ECO swaps applied"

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
set intruders {}
foreach net_text [split $nets ";"] {
  if {![regexp {^\s*-\s+(\S+)} $net_text -> net_name]} continue
  foreach {match points} [regexp -all -inline "$reserved_layer\\s+((?:\\(\[^)\]*\\)\\s*)+)" $net_text] {
    foreach {point y} [regexp -all -inline {\(\s*\S+\s+(\S+)} $points] {
      if {$y eq "*"} continue
      foreach band $bands {
        lassign $band y1 y2
        if {$y > $y1 && $y < $y2} {
          lappend intruders "$net_name [string trim $point]"
        }
      }
    }
  }
}
# The stage goes on, so that the layout can be signed off and looked at;
# the report is a sign-off input of make signoff, which fails on any line.
set handle [open $build/reports/reserved_bands.txt w]
foreach line $intruders { puts $handle $line }
close $handle
puts "final: [llength $intruders] routed points on $reserved_layer in the reserved bands, see reports/reserved_bands.txt"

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
