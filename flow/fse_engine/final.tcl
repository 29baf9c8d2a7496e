# ----------------------------------------------------------------------------
# final.tcl : engine fill, final views and timing
# ----------------------------------------------------------------------------
source $::env(ENGINE_FLOW)/settings.tcl
source $::env(ENGINE_FLOW)/load.tcl

set build $::env(ENGINE_BUILD)

if {[info exists ::env(ENGINE_ECO_ONLY)]} {
# ENGINE_ECO_ONLY names the checkpoint: routed.odb (value 1), or the routed
# patch (patched.odb), whose files take the prefix eco_patched
set eco_source [expr {$::env(ENGINE_ECO_ONLY) eq "1" ? "routed.odb" : $::env(ENGINE_ECO_ONLY)}]
set eco_tag    [expr {$eco_source eq "routed.odb" ? "eco" : "eco_[file rootname $eco_source]"}]
engine_read_checkpoint $eco_source
engine_set_rc
engine_read_sdc 1

# ----------------------------------------------------------------------------
# Threshold-voltage ECO
# ----------------------------------------------------------------------------
# The kit's three flavours of a cell share one layout, so a swap changes no
# wire and the extraction stays valid. Extraction drops the router's
# patches from the database, so the search runs in a session of its own
# (this script with ENGINE_ECO_ONLY set), which writes the list of swaps;
# the main session applies it to the routed database as the router left it.
set eco_passes 10
set eco_paths  100
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$eco_tag.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/$eco_tag.spef
}
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when read: read again on the extracted wires,
# as the sign-off reads them. Read before the extraction, as up to run E13,
# this session passed paths that the sign-off failed by up to 35 ps.
engine_read_sdc 1
engine_report_metrics $build/reports/${eco_tag}_before_metrics.txt

# The SLVT twin of a standard cell, or "" for a macro, a tap, a register or
# clock gate (a faster clock-to-output broke hold on scan paths in the
# partition, run S07), or a cell that is SLVT already
proc slvt_twin {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master_name -> base flavour]} { return "" }
  if {[regexp {^(TAPCELL|FILLER|SDF|DFF|ICG)} $base]} { return "" }
  return ${base}_ASAP7_75t_SL
}

# One flavour slower, SLVT to LVT to RVT, under the same exclusions
proc slower_twin {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master_name -> base flavour]} { return "" }
  if {[regexp {^(TAPCELL|FILLER|SDF|DFF|ICG)} $base]} { return "" }
  return [expr {$flavour eq "SL" ? "${base}_ASAP7_75t_L" : "${base}_ASAP7_75t_R"}]
}

set db [ord::get_db]
set block [ord::get_db_block]
set routed_masters {}
foreach inst [$block getInsts] { dict set routed_masters [$inst getName] [[$inst getMaster] getName] }

# Setup: every cell on the paths within the margin at SS goes to SLVT. The
# partition's sign-off read 0.4 ps less setup than its own ECO on the same
# extraction (run S13), hence the margin.
set eco_setup_margin 3
set swaps 0
for {set pass 0} {$pass < $eco_passes} {incr pass} {
  set paths [find_timing_paths -path_delay max -group_path_count $eco_paths -endpoint_path_count 1 \
               -slack_max $eco_setup_margin -corner slow]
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

# Slew: the driver of each pin over its limit goes to SLVT, whose output
# edge is faster on the same wire (8 pins of run E13 were up to 5 ps over).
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
  set net [get_nets -of_objects [get_pins $name]]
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
set slew_left [llength [slew_violators]]
puts "eco: $slew_swaps slew drivers to SLVT, $slew_left pins left over the limit"

# Hold: cells on a path within the hold margin go one flavour slower, and a
# swap stays only if every path through the cell keeps the setup margin and
# no pin of its output nets goes over the slew limit. The partition's sign-off read 1.9 ps less
# hold than its ECO (run S13).
proc setup_through {name} {
  set paths [find_timing_paths -path_delay max -through [get_cells $name] -group_path_count 1]
  if {![llength $paths]} { return 1.0e6 }
  return [get_property [lindex $paths 0] slack]
}
# The cell's own output nets stay within the library's slew limit (ps); a
# report over the whole top after each swap would take hours.
set max_slew_ps 320
proc output_slew_ok {inst} {
  global max_slew_ps
  foreach output [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction==output"] {
    set net [get_nets -quiet -of_objects $output]
    if {![llength $net]} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      if {[get_property $load slew_max] > $max_slew_ps} { return 0 }
    }
  }
  return 1
}
set eco_hold_margin 5
set hold_swaps 0
for {set pass 0} {$pass < $eco_passes} {incr pass} {
  set paths [find_timing_paths -path_delay min -group_path_count $eco_paths -endpoint_path_count 1 \
               -slack_max $eco_hold_margin]
  if {![llength $paths]} { break }
  set worst [get_property [lindex $paths 0] slack]
  # A timing query after a swap leaves the paths found before it stale, so
  # the instances are collected first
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
    if {[setup_through [$inst getName]] < $eco_setup_margin || ![output_slew_ok $inst]} {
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

engine_report_metrics $build/reports/${eco_tag}_metrics.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance input_pin fanout} -digits 1 > $build/reports/${eco_tag}_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance input_pin fanout} -digits 1 > $build/reports/${eco_tag}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $build/reports/${eco_tag}_electrical.txt
set handle [open $build/$eco_tag.swaps w]
puts $handle "# instance master, from the ECO session of final.tcl on $eco_source"
foreach inst [$block getInsts] {
  if {[dict exists $routed_masters [$inst getName]] &&
      [dict get $routed_masters [$inst getName]] ne [[$inst getMaster] getName]} {
    puts $handle "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $handle

# What the swaps leave, for the main session's decision on a patch
set setup_left [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold_left [sta::time_sta_ui [sta::worst_slack_cmd min]]
set handle [open $build/${eco_tag}_left.txt w]
puts $handle [format "setup_ps %.1f" $setup_left]
puts $handle [format "hold_ps %.1f" $hold_left]
puts $handle [format "slew_pins %d" [llength [slew_violators]]]
close $handle

exit
}

# The swaps of an ECO session's list applied to the database (apply_swaps,
# which returns their count): the partition flow's reader of the same lists
source [file join [file dirname [info script]] .. fse_subtable swaps.tcl]

# Route of the patch: cells within this distance of a changed cell have
# their nets routed again with the changed nets, and a try that stops on a
# pin without access point is followed by at most this many
set patch_halo_um 0.5
set patch_halo_pins 8
set patch_route_tries 5
# The signal nets (name to net) of every standard cell within
# patch_halo_um of one of the instances given; the hardened partitions
# and the SRAMs are left out, whose nets span the strip, and so are clock
# nets, whose routes set the tree's balance. A net of more than
# patch_halo_pins pins keeps its wires: in run E17 a BUFx2's net of 39
# pins routed again gained 4.4 fF, and the update inputs' paths through
# it lost setup.
proc patch_nets_near {insts} {
  global patch_halo_um patch_halo_pins
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($patch_halo_um * $dbu)}]
  set bin [expr {2 * $dbu}]
  set boxes {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $halo}]
    set y1 [expr {[$box yMin] - $halo}]
    set x2 [expr {[$box xMax] + $halo}]
    set y2 [expr {[$box yMax] + $halo}]
    for {set row [expr {$y1 / $bin}]} {$row <= $y2 / $bin} {incr row} {
      dict lappend boxes $row [list $x1 $y1 $x2 $y2]
    }
  }
  set nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $bin}]
    if {![dict exists $boxes $row]} continue
    foreach near [dict get $boxes $row] {
      lassign $near x1 y1 x2 y2
      if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $patch_halo_pins} continue
        dict set nets [$net getName] $net
      }
      break
    }
  }
  return $nets
}

# Incremental global routing for a patch: M7 stays closed over the reserved
# bands of the top's region, as in the global route stage
proc patch_global_route_start {} {
  global reserved_layer band_margin_um global_route_adjustment
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region_east [expr {[[[$block findInst u_subtable0] getBBox] xMin] / double($dbu)}]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $reserved_layer} continue
    set_global_routing_region_adjustment \
      [list 0 [expr {[$box yMin] / double($dbu) - $band_margin_um}] \
        $region_east [expr {[$box yMax] / double($dbu) + $band_margin_um}]] \
      -layer M7 -adjustment 1.0
  }
  foreach {layer adjustment} $global_route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
}

# Detailed routing of a patch (tag patch or patch2) runs in sessions of its
# own (this script with ENGINE_PATCH_ROUTE or ENGINE_PATCH2_ROUTE set), since
# the router cannot be started again in a session that it stopped. Where a
# try stops on a pin without access point, the wires of that pin's net and of
# the nets of the cells around it are taken off too, and the next try starts
# from the placed patch (TAG_placed.odb). The try that routes writes the
# views, and this session ends.
proc patch_route_tries {tag} {
  global build patch_route_tries
  set block [ord::get_db_block]
  set variable [string toupper ENGINE_${tag}_ROUTE]
  set extra {}
  for {set try 1} {$try <= $patch_route_tries} {incr try} {
    set handle [open $build/${tag}_extra_nets.txt w]
    puts $handle "# nets whose wires the route try $try of $tag takes off, written by final.tcl"
    foreach name [lsort [dict keys $extra]] { puts $handle $name }
    close $handle
    set ::env($variable) $try
    set log $build/logs/${tag}_route_$try.log
    set failed [catch {exec openroad -no_init -no_splash -exit -threads $::env(ENGINE_THREADS) \
                         [info script] >& $log} message]
    unset ::env($variable)
    if {!$failed} {
      puts "final: $tag routed on try $try, whose session wrote the views (logs/${tag}_route_$try.log)"
      exit
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    set pins [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text]
    if {![llength $pins]} { error "final: route try $try of $tag failed ($message), see $log" }
    foreach {line pin_name} $pins {
      set slash [string last / $pin_name]
      set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $inst_name]] }
      if {$inst eq "NULL"} { error "final: no instance for $pin_name of DRT-1231 in $log" }
      set extra [dict merge $extra [patch_nets_near [list $inst]]]
      set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { dict set extra [[$iterm getNet] getName] [$iterm getNet] }
      puts "final: route try $try of $tag stopped on $pin_name without access point; [dict size $extra] nets more for the next"
    }
  }
  error "final: $tag did not route in $patch_route_tries tries"
}

# A route try's session: the placed patch, the wires of the nets that the
# tries before it named taken off, detailed route, and the routed patch
# (patched.odb or patched2.odb)
proc patch_route_session {tag} {
  global build route_end_iteration
  set variable [string toupper ENGINE_${tag}_ROUTE]
  engine_read_checkpoint ${tag}_placed.odb
  engine_set_rc
  set block [ord::get_db_block]
  set handle [open $build/${tag}_extra_nets.txt]
  set taken 0
  foreach name [split [read $handle] \n] {
    if {[string match #* $name] || [string trim $name] eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "final: ${tag}_extra_nets.txt names $name, which does not exist" }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  close $handle
  puts "final: $tag route try $::env($variable), wires of $taken more nets taken off"
  set drc_file $build/reports/${tag}_drc.rpt
  detailed_route -output_drc $drc_file -droute_end_iter $route_end_iteration \
    -drc_report_iter_step 1 -or_seed 1 -verbose 1
  set handle [open $drc_file]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  puts "final: $markers markers after the detailed route of $tag"
  global_connect
  check_placement -verbose
  write_db $build/[string map {patch patched} $tag].odb
}

# The main session; a patch route try (ENGINE_PATCH_ROUTE) skips to the
# route, and ENGINE_FINAL_FROM (a routed patch, patched.odb) to the ECO round
# after it; a route try of the second patch (ENGINE_PATCH2_ROUTE) skips to
# its own route
set in_patch2 [info exists ::env(ENGINE_PATCH2_ROUTE)]
set after_patch [expr {!$in_patch2 && ([info exists ::env(ENGINE_PATCH_ROUTE)] || [info exists ::env(ENGINE_FINAL_FROM)])}]
if {!$after_patch && !$in_patch2} {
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

  puts "final: [apply_swaps $build/eco.swaps] ECO swaps applied"

  # ----------------------------------------------------------------------------
  # Patch
  # ----------------------------------------------------------------------------
  # Where the swaps leave a setup, hold or slew miss, cells are added on the
  # extraction of the routed top, as the partition's patch stage does, and
  # the nets of the changed cells and of the cells around them are routed
  # again in sessions of their own (see the end of the patch).
  set handle [open $build/eco_left.txt]
  set left [read $handle]
  close $handle
  foreach key {setup_ps hold_ps slew_pins} {
    if {![regexp -line "^$key (\\S+)$" $left -> value]} { error "final: no $key in eco_left.txt" }
    set eco_left($key) $value
  }
  puts "final: after the swaps, setup $eco_left(setup_ps) ps, hold $eco_left(hold_ps) ps, $eco_left(slew_pins) pins over the slew limit"
  set patch_buffer BUFx4_ASAP7_75t_L
  set split_buffer BUFx2_ASAP7_75t_L
  # Delay of one pad buffer ahead of a tap at SS, on the short wire beside it
  # (24 ps in the first try of this stage on run E16)
  set tap_pad_ps 24
  # Worst hold slack (ps) over the named endpoint pins
  proc hold_left {names} {
    set worst ""
    foreach name $names {
      set slack [get_property [get_pins $name] slack_min]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
  }
  # ENGINE_PATCH=0 leaves the patch out, for a trial of the swaps alone
  set patch_wanted [expr {![info exists ::env(ENGINE_PATCH)] || $::env(ENGINE_PATCH) ne "0"}]
  if {$patch_wanted && ($eco_left(setup_ps) < 0 || $eco_left(hold_ps) < 0 || $eco_left(slew_pins) > 0)} {
    foreach corner {slow fast} {
      read_spef -corner $corner $build/eco.spef
    }
    engine_read_sdc 1

    set route_dont_use {}
    foreach cell [get_lib_cells $place_dont_use] {
      if {![string match HB* [get_name $cell]]} { lappend route_dont_use $cell }
    }
    set_dont_use $route_dont_use

    # Every placed cell is locked, so that only new and resized cells move
    set masters {}
    set held {}
    foreach inst [$block getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    set dbu [$block getDbUnitsPerMicron]
    patch_global_route_start

    # Each driver of a net over the slew or capacitance limit gets a buffer
    # beside it that drives the whole net
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    set slow_nets {}
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
      set net [get_full_name [get_nets -of_objects [get_pins $name]]]
      if {$net ni $slow_nets} { lappend slow_nets $net }
    }
    foreach name $slow_nets {
      set driver [get_pins -of_objects [get_nets $name] -filter "direction==output"]
      lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
      insert_buffer -net $name -buffer_cell $patch_buffer \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name patch_buffer
    }
    puts "final: [llength $slow_nets] nets over the slew or capacitance limit get a buffer at their driver"
    # The partitions' clock pins, balanced by the tree stage on estimated
    # wires, fall along the strip once routed (run E16: u_subtable0 to
    # u_subtable3 about 30 ps apart each, the far request -31 ps at SS, the
    # results from u_subtable3 +198 ps). Each tap that leads the latest by
    # more than half a pad buffer gets as many pad buffers ahead of it as the
    # lead holds, and the taps are measured again, as the tree stage does.
    proc tap_arrival_ps {part} {
      sta::worst_slack_cmd max
      set times [::clock_arrival::at_vertex [lindex [[get_pins $part/clk] vertices] 0] rise]
      return [expr {[dict get $times clk slow] * 1e12}]
    }
    set parts {u_subtable0 u_subtable1 u_subtable2 u_subtable3}
    set tap_pads 0
    set target ""
    for {set round 0} {$round < 4} {incr round} {
      set arrivals {}
      foreach part $parts { dict set arrivals $part [tap_arrival_ps $part] }
      # The target is the latest tap as routed: chasing a moving latest padded
      # every tap in turn in the first try of this stage (18 pads, all four
      # taps 70 ps later)
      if {$target eq ""} { set target [tcl::mathfunc::max {*}[dict values $arrivals]] }
      set padded 0
      dict for {part time} $arrivals {
        puts [format "final: tap round %d, %s at %.1f ps (target %.1f ps)" $round $part $time $target]
        if {$target - $time <= $tap_pad_ps / 2.0} continue
        set count [expr {max(1, round(($target - $time) / $tap_pad_ps))}]
        for {set pad 0} {$pad < $count} {incr pad} {
          set tap_input [sta::sta_to_db_pin [get_pins ${part}_clk_tap/A]]
          lassign [$tap_input getAvgXY] found x y
          insert_buffer -buffer_cell $pad_buffer -load_pins [get_pins ${part}_clk_tap/A] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 1.0}]] \
            -buffer_name clk_patch_pad -net_name clk_patch_net
          [$tap_input getNet] setSigType CLOCK
          incr tap_pads
        }
        incr padded
      }
      if {!$padded} break
    }
    puts "final: $tap_pads pad buffers ahead of partition taps"
    # The clock network changed under the timer: the constraints are read
    # again so that every arrival is found anew (a search for paths after the
    # pads and repairs aborted OpenSTA in the first try of this stage)
    engine_read_sdc 1

    # A launch register drives its path's load and others on one net, and
    # cannot be sized (run E16: bus_key[35]_reg's QN drove 10.5 fF, a hold
    # buffer, its own feedback gate and the inverter to the partition 27 um
    # away, in 118.8 ps at SS, and the request into u_subtable3 missed by
    # 20.1 ps after the swaps). On each path that misses setup, the loads of
    # the launch register's output other than the path's own go behind a
    # buffer beside the register.
    set splits {}
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
                    -endpoint_path_count 1 -slack_max 0] {
      set driver ""
      set load ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {$driver eq ""} {
          if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} { set driver $pin }
        } else {
          set load $pin
          break
        }
      }
      if {$driver eq "" || $load eq "" || [get_property $load is_port]} continue
      set others {}
      foreach pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
        if {[get_full_name $pin] ne [get_full_name $load]} { lappend others [get_full_name $pin] }
      }
      if {[llength $others]} { dict set splits [get_full_name $driver] $others }
    }
    dict for {driver others} $splits {
      lassign [[sta::sta_to_db_pin [get_pins $driver]] getAvgXY] found x y
      insert_buffer -load_pins [get_pins $others] -buffer_cell $split_buffer \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name split_buffer -net_name split_net
    }
    puts "final: [dict size $splits] launch outputs on setup misses keep only their path's load"

    # Sizing and Vt moves only: a new buffer on a routed net needs that net's
    # global route, which the incremental router has only for changed nets
    # (RSZ-0074 on a trial on run E13's routed top)
    repair_timing -setup -setup_margin $setup_margin_ps -skip_last_gasp -repair_tns 0 \
      -max_iterations $route_repair_iterations -skip_buffering -skip_gate_cloning -skip_buffer_removal
    repair_timing -hold -hold_margin $hold_margin_ps
    engine_read_sdc 1

    # Repair leaves some endpoints short of hold (RSZ-0064: 9 endpoints,
    # -24.4 ps at worst, on paths from the update inputs, in a trial on run
    # E13's routed top). A delay cell ahead of the endpoint also slows the
    # endpoint's long paths from registers (setup -21 ps in that trial), so it
    # goes ahead of the input pin on the short path that has the most setup
    # slack through it, and grows while hold is short and that pin's setup
    # slack stays at the margin.
    set delay_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R \
                     HB4xp67_ASAP7_75t_R}
    # A site whose setup slack could not carry the smallest delay cell (about
    # 15 ps at SS) is passed over, and a cell that breaks setup there all the
    # same is taken out again (run E16: an HB1 left -6.6 ps). One round only:
    # a second search for paths after the insertions crashed OpenSTA in that
    # trial.
    set hold_pad_setup_ps 15
    set pads 0
    # The endpoints and their short paths are found from the timer's slacks at
    # pins, and no path object is kept: reading a path's points after the tap
    # pads and repairs aborted OpenSTA (E16c, E16d).
    # (with_output_to_variable caught nothing of report_checks in E16e, so
    # the report goes through a file)
    report_checks -path_delay min -format end -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $hold_margin_ps > $build/reports/patch_hold_short.txt
    set handle [open $build/reports/patch_hold_short.txt]
    set text [read $handle]
    close $handle
    set short {}
    foreach {line name} [regexp -all -inline -line {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \((?:VIOLATED|MET)\)} $text] {
      if {[llength [get_pins -quiet $name]] != 1} continue
      if {$name ni $short} { lappend short $name }
    }
    # Back from the endpoint, through the input with the least hold slack of
    # each cell, up to a register, a macro, a partition or a port
    proc short_path_pins {name} {
      set pins {}
      set pin [get_pins $name]
      for {set depth 0} {$depth < 40} {incr depth} {
        lappend pins [get_full_name $pin]
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {[llength $driver] != 1} break
        set cell [get_cells -of_objects $driver]
        if {[regexp {^(SDF|DFF|ICG|fakeram|fse_subtable)} [get_property $cell ref_name]]} break
        set next ""
        set next_slack ""
        foreach input [get_pins -quiet -of_objects $cell -filter "direction==input"] {
          set slack [get_property $input slack_min]
          if {$next eq "" || $slack < $next_slack} {
            set next $input
            set next_slack $slack
          }
        }
        if {$next eq ""} break
        set pin $next
      }
      return $pins
    }
    set sites {}
    foreach name $short {
      set best ""
      set best_slack ""
      foreach pin_name [short_path_pins $name] {
        set slack [get_property [get_pins $pin_name] slack_max]
        if {$best eq "" || $slack > $best_slack} {
          set best $pin_name
          set best_slack $slack
        }
      }
      if {$best eq "" || $best_slack < $setup_margin_ps + $hold_pad_setup_ps} continue
      dict lappend sites $best $name
    }
    dict for {site endpoints} $sites {
      set iterm [sta::sta_to_db_pin [get_pins $site]]
      lassign [$iterm getAvgXY] found x y
      insert_buffer -load_pins [get_pins $site] -buffer_cell [lindex $delay_cells 0] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name hold_pad -net_name hold_pad_net
      set pad [[[$iterm getNet] getFirstOutput] getInst]
      set pad_input [get_pins [$pad getName]/A]
      if {[get_property $pad_input slack_max] < $setup_margin_ps} {
        set pad_name [$pad getName]
        if {$pad_name eq "" || [llength [get_cells -quiet $pad_name]] != 1} { error "final: no pad cell at $site" }
        puts "final: $site left as it was, a [lindex $delay_cells 0] there breaks setup"
        remove_buffers $pad_name
        continue
      }
      foreach master [lrange $delay_cells 1 end] {
        if {[hold_left $endpoints] >= $hold_margin_ps} break
        set previous [$pad getMaster]
        $pad swapMaster [$db findMaster $master]
        if {[get_property $pad_input slack_max] < $setup_margin_ps} {
          $pad swapMaster $previous
          break
        }
      }
      puts [format "final: %s behind %s for %d endpoints, hold %.1f ps, setup %.1f ps through it" \
        $site [[$pad getMaster] getName] [llength $endpoints] [hold_left $endpoints] \
        [get_property $pad_input slack_max]]
      incr pads
    }
    puts "final: $pads delay cells ahead of [llength $short] endpoints that repair left short of hold"
    if {[llength $short] && !$pads} { puts "final: no delay cell could go ahead of any endpoint short of hold" }

    set changed {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
      }
    }
    puts "final: [llength $changed] cells new or resized"
    detailed_placement
    foreach inst $held {
      if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }

    set nets {}
    foreach inst $changed {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set nets [$net getName] $net
      }
    }
    # A new or moved cell can take the access points of its neighbours'
    # pins: the incremental route of run E16 stopped on a register's D pin
    # without access point (DRT-1231), and routing every net again from its
    # guide stuck at 37 markers (E16f). The nets of every cell within
    # patch_halo_um of a changed cell are routed again with the changed nets.
    set near [patch_nets_near $changed]
    set nets [dict merge $nets $near]
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "final: [dict size $nets] nets changed or on a cell within $patch_halo_um um of a changed cell"
    global_route -end_incremental -allow_congestion
    write_db $build/patch_placed.odb

    patch_route_tries patch
  }
}

# ----------------------------------------------------------------------------
# Patch route try (this script with ENGINE_PATCH_ROUTE set)
# ----------------------------------------------------------------------------
if {[info exists ::env(ENGINE_PATCH_ROUTE)]} {
  patch_route_session patch
}
# The views again from a routed patch, without its route (the same as the
# route try that wrote it, whose router repeats exactly at a fixed thread
# count)
if {[info exists ::env(ENGINE_FINAL_FROM)] && !$in_patch2} {
  if {$::env(ENGINE_FINAL_FROM) ne "patched.odb"} { error "final: ENGINE_FINAL_FROM takes patched.odb alone" }
  engine_read_checkpoint $::env(ENGINE_FINAL_FROM)
  engine_set_rc
}

# ----------------------------------------------------------------------------
# ECO round on the routed patch
# ----------------------------------------------------------------------------
# The patch's cells were timed on the routed top's extraction, on which a
# new net has no wire: on run E17 the delay cells on the update inputs' short
# paths were passed with 21 to 47 ps of setup through them and took 46 ps
# each once routed (setup -22.2 ps at SS, upd_valid into
# u_update_hash.key[2]_reg). The routed patch is extracted and gets the ECO
# session's swaps in a session of its own, as the routed top did.
if {$after_patch} {
  set ::env(ENGINE_ECO_ONLY) patched.odb
  exec openroad -no_init -no_splash -exit -threads $::env(ENGINE_THREADS) [info script] \
    >& $build/logs/eco_patched.log
  unset ::env(ENGINE_ECO_ONLY)
  puts "final: [apply_swaps $build/eco_patched.swaps] ECO swaps applied to the routed patch"
}

# ----------------------------------------------------------------------------
# Second patch: the far loads of a heavy buffer on a clone of it
# ----------------------------------------------------------------------------
# Run E19: after the ECO round on the routed patch, bus_key[20]_reg missed
# setup by 24.8 ps at SS. Its path crosses wire8134, a BUFx24 whose 43 loads
# lie within 21 um; the wire's resistance gave the far pins 163 ps of slew
# against 22 ps at the near ones, and the path's load 48.5 ps after the
# buffer's output, which no swap reaches. On each path that the swaps leave
# short, a buffer with at least clone_min_loads loads and more than
# clone_wire_ps from its output to the path's load gets a clone of the same
# cell beside its far loads: each load nearer the path's loads than the
# buffer goes to the clone, whose input is the buffer's own input net. The
# changed nets and their neighbours' are routed again as in the first patch,
# and the routed result gets an ECO round of its own.
# ENGINE_PATCH2=0 leaves this patch out.
set clone_min_loads 16
set clone_wire_ps 15
set clone_paths 50
if {$after_patch} {
  set handle [open $build/eco_patched_left.txt]
  set left [read $handle]
  close $handle
  if {![regexp -line {^setup_ps (\S+)$} $left -> patch2_setup_ps]} { error "final: no setup_ps in eco_patched_left.txt" }
  set patch2_wanted [expr {![info exists ::env(ENGINE_PATCH2)] || $::env(ENGINE_PATCH2) ne "0"}]
  if {$patch2_wanted && $patch2_setup_ps < 0} {
    foreach corner {slow fast} {
      read_spef -corner $corner $build/eco_patched.spef
    }
    engine_read_sdc 1
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    # Nets to split (name to the short paths' loads on them)
    set split_nets {}
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count $clone_paths \
                    -endpoint_path_count 1 -slack_max 0] {
      set driver ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set is_port [get_property $pin is_port]
        if {$driver ne "" && !$is_port && [get_property $pin direction] eq "input"} {
          set net [get_nets -of_objects $pin]
          set loads [llength [get_pins -of_objects $net -filter "direction==input"]]
          if {[string match BUF* [get_property [get_cells -of_objects $driver] ref_name]] &&
              [[sta::sta_to_db_net $net] getSigType] ne "CLOCK" &&
              $loads >= $clone_min_loads && $arrival - $driver_arrival > $clone_wire_ps} {
            set net_name [[sta::sta_to_db_net $net] getName]
            set load [sta::sta_to_db_pin $pin]
            if {![dict exists $split_nets $net_name] || $load ni [dict get $split_nets $net_name]} {
              dict lappend split_nets $net_name $load
            }
          }
        }
        set driver ""
        if {!$is_port && [get_property $pin direction] eq "output"} {
          set driver $pin
          set driver_arrival $arrival
        }
      }
    }
    puts "final: [dict size $split_nets] buffer nets on paths short of setup with $clone_min_loads loads or more and over $clone_wire_ps ps of wire"

    # Every placed cell is locked, so that only the clones move
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    patch_global_route_start

    set changed {}
    set changed_nets {}
    set count 0
    dict for {net_name path_loads} $split_nets {
      set net [$block findNet $net_name]
      set driver_iterm [$net getFirstOutput]
      set driver [$driver_iterm getInst]
      set input_net [[$driver findITerm A] getNet]
      lassign [$driver_iterm getAvgXY] found xd yd
      set cx 0.0
      set cy 0.0
      foreach load $path_loads {
        lassign [$load getAvgXY] found x y
        set cx [expr {$cx + $x / double([llength $path_loads])}]
        set cy [expr {$cy + $y / double([llength $path_loads])}]
      }
      set far {}
      set loads 0
      set fx 0.0
      set fy 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $cx) + abs($y - $cy) < abs($x - $xd) + abs($y - $yd)} {
          lappend far $iterm
          set fx [expr {$fx + $x}]
          set fy [expr {$fy + $y}]
        }
      }
      if {![llength $far] || [llength $far] == $loads} {
        puts "final: $net_name left whole, [llength $far] of its $loads loads lie nearer the path"
        continue
      }
      set master [$driver getMaster]
      set fx [expr {$fx / [llength $far] - [$master getWidth] / 2.0}]
      set fy [expr {$fy / [llength $far] - [$master getHeight] / 2.0}]
      incr count
      set clone [odb::dbInst_create $block $master patch2_clone$count]
      $clone setLocation [expr {round($fx)}] [expr {round($fy)}]
      $clone setPlacementStatus PLACED
      set clone_net [odb::dbNet_create $block patch2_clone_net$count]
      [$clone findITerm A] connect $input_net
      [$clone findITerm Y] connect $clone_net
      foreach iterm $far {
        $iterm disconnect
        $iterm connect $clone_net
      }
      lappend changed $clone
      foreach changed_net [list $net $input_net $clone_net] { dict set changed_nets [$changed_net getName] $changed_net }
      puts [format "final: %s (%s, %d loads) gives %d far loads to %s at (%.1f, %.1f) um" $net_name \
        [$master getName] $loads [llength $far] [$clone getName] [expr {$fx / $dbu}] [expr {$fy / $dbu}]]
    }
    global_connect
    detailed_placement
    foreach inst $held {
      if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    set nets [dict merge $changed_nets [patch_nets_near $changed]]
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "final: $count clones; [dict size $nets] nets changed or on a cell within $patch_halo_um um of a clone"
    global_route -end_incremental -allow_congestion
    if {$count} {
      write_db $build/patch2_placed.odb
      patch_route_tries patch2
    }
    puts "final: no buffer net to split, the views follow from the routed patch"
  }
}

# Route try of the second patch (this script with ENGINE_PATCH2_ROUTE set),
# and the ECO round on its result
if {$in_patch2} {
  patch_route_session patch2
  set ::env(ENGINE_ECO_ONLY) patched2.odb
  exec openroad -no_init -no_splash -exit -threads $::env(ENGINE_THREADS) [info script] \
    >& $build/logs/eco_patched2.log
  unset ::env(ENGINE_ECO_ONLY)
  puts "final: [apply_swaps $build/eco_patched2.swaps] ECO swaps applied to the second routed patch"
}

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
# As in the ECO session, the constraints are read again on the extraction
engine_read_sdc 1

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
