# ----------------------------------------------------------------------------
# eco_final.tcl : engine post-route ECO on the final database
# ----------------------------------------------------------------------------
# Reads the final stage's database and writes eco_final.odb, .def, .v and
# _pg.v, with three changes and nothing else:
#  1. Register names. Synthesis names the 144 registers of the update
#     sequencer's same_place array (12 words of 12 bits in the RTL) as 3
#     words of 48 bits, so that the sign-off's comparison of the layout
#     netlist with the RTL pairs them by name with the wrong RTL bits.
#     Each takes the name of its RTL bit, in the database and in a copy of
#     the synthesized netlist (eco_final_synth.v), which the sign-off
#     compares with the layout.
#  2. Shorts left by the final stage's last detailed route. The wires of
#     every signal net in a short of that route's report are taken off and
#     routed again on their guides.
#  3. Drive and hold at the partitions' ports, where flat timing across
#     both levels reads worse than the partition's Liberty views (see the
#     section), with the nets of the changed cells and of their neighbours
#     routed again.
# ----------------------------------------------------------------------------
source $::env(ENGINE_FLOW)/settings.tcl
source $::env(ENGINE_FLOW)/load.tcl

set build $::env(ENGINE_BUILD)

# ----------------------------------------------------------------------------
# Route try
# ----------------------------------------------------------------------------
# The detailed route runs in a session of its own for each try, since the
# router cannot be started again in a session that it stopped. It starts
# from the database that ENGINE_ECO_SOURCE names (see the tries at the end).
if {[info exists ::env(ENGINE_ECO_ROUTE)]} {
  engine_read_checkpoint $::env(ENGINE_ECO_SOURCE)
  engine_set_rc
  set block [ord::get_db_block]
  set handle [open $build/eco_final_nets.txt]
  set names {}
  foreach line [split [read $handle] \n] {
    if {$line ne "" && ![string match #* $line]} { lappend names $line }
  }
  close $handle
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco_final: no net $name" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco_final: route try $::env(ENGINE_ECO_ROUTE), wires of [llength $names] nets taken off"

  set drc_file $build/reports/eco_final_drc.rpt
  detailed_route -output_drc $drc_file -droute_end_iter $route_end_iteration \
    -drc_report_iter_step 1 -or_seed 1 -verbose 1
  set handle [open $drc_file]
  set left [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  puts "eco_final: $left markers after the detailed route of the ECO"
  global_connect

  write_db $build/eco_final.odb
  write_def $build/eco_final.def
  write_verilog $build/eco_final.v
  write_verilog -include_pwr_gnd $build/eco_final_pg.v
  if {$left} { error "eco_final: $left markers left, see $drc_file" }
  exit
}

engine_read_checkpoint final.odb
engine_set_rc
set block [ord::get_db_block]

# The signal nets of every standard cell within half a micron of one of the
# boxes {x1 y1 x2 y2} (database units), into the dict named by nets_name, as
# in the final stage's patch: clock nets and nets of more than 8 pins keep
# their wires
proc eco_nets_near {boxes nets_name} {
  upvar 1 $nets_name nets
  set block [ord::get_db_block]
  set halo [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
  foreach other [$block getInsts] {
    if {[[$other getMaster] getType] ne "CORE"} continue
    set near [$other getBBox]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {[$near xMax] < $x1 - $halo || [$near xMin] > $x2 + $halo ||
          [$near yMax] < $y1 - $halo || [$near yMin] > $y2 + $halo} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 8} continue
        dict set nets [$net getName] 1
      }
      break
    }
  }
}
proc eco_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# The final stage's extraction, read before any name changes (section 3)
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}
engine_read_sdc 1

# ----------------------------------------------------------------------------
# 1. Register names
# ----------------------------------------------------------------------------
# Array, bits of a word as synthesis names it, bits of an RTL word, registers
set register_arrays {
  u_update_seq.same_place 48 12 144
}
set db_map {}
set netlist_map {}
foreach {array synth_bits rtl_bits count} $register_arrays {
  set pattern "^[string map {. \\.} $array]\\\\\\\[(\\d+)\\\\\\\]\\\\\\\[(\\d+)\\\\\\\]_reg\$"
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName] -> word bit]} continue
    if {$bit >= $synth_bits} { error "eco_final: [$inst getName] lies outside words of $synth_bits bits" }
    set flat [expr {$word * $synth_bits + $bit}]
    set rtl_word [expr {$flat / $rtl_bits}]
    set rtl_bit  [expr {$flat % $rtl_bits}]
    lappend db_map $inst "$array\\\[$rtl_word\\\]\\\[$rtl_bit\\\]_reg"
    lappend netlist_map "\\$array\[$word\]\[$bit\]_reg " "\\$array\[$rtl_word\]\[$rtl_bit\]_reg "
    incr found
  }
  if {$found != $count} { error "eco_final: $found registers of $array found, $count expected" }
  puts "eco_final: $found registers of $array take their RTL names"
}
# Two passes, so that no name is taken while the names change
foreach {inst name} $db_map { $inst rename ${name}_eco }
foreach {inst name} $db_map {
  if {![$inst rename $name]} { error "eco_final: could not rename to $name" }
}
# string map replaces every key in one pass, so no name is changed twice
set handle [open $build/synth.v]
set netlist [read $handle]
close $handle
set renamed 0
foreach {old new} $netlist_map {
  if {[string first $old $netlist] >= 0} { incr renamed }
}
if {$renamed != [llength $db_map] / 2} {
  error "eco_final: $renamed of [expr {[llength $db_map] / 2}] registers found in synth.v"
}
set handle [open $build/eco_final_synth.v w]
puts -nonewline $handle "// synth.v with the register names of eco_final.tcl\n[string map $netlist_map $netlist]"
close $handle

# ----------------------------------------------------------------------------
# 3. Drive and hold at the partitions' ports
# ----------------------------------------------------------------------------
# The partition's Liberty views give each arc for one input edge, so the
# top, timed on them, does not see what a slow edge into u_subtable0 costs
# along the strip. On run E30c flat timing (make flat-timing, on the
# sign-offs' netlists and extraction) read the request to u_subtable3 at
# -53.3 ps at SS (bus_key[78]_reg to in_key[78]_reg, 21 endpoints short),
# where the top's sign-off read +0.2 ps on the views: u_subtable0's input
# buffer of that bit took 53.1 ps behind the top's BUFx2, against 24.9 ps in
# the partitions after it. It also read the hold of five result lanes from
# u_subtable0 at -0.8 to 3.7 ps at FF, 5.3 to 6.1 ps less than the views.
#  a. Every register that launches a request bit into u_subtable0 becomes
#     SDFHx2 in SLVT (its CLK, D, SE and SI pins lie where SDFHx1's do), an
#     INVx1 or INVx2 in the two cells ahead of u_subtable0's request pin
#     becomes INVx4 in SLVT, and a BUFx2 or BUFx3 that drives the pin
#     becomes BUFx12f in SLVT. On E30c's extraction, with these
#     cells in place, flat timing read the far request at +11.4 ps at SS and
#     its hold into u_subtable0 at 18.6 ps at FF; smaller buffers or larger
#     inverters loaded the register's output and gave less.
#  b. The faster registers take hold from their scan inputs (2.1 ps at
#     bus_key[83]_reg/SI in the same reading), so each D or SI pin of those
#     registers with less than the flow's hold margin gets a delay cell.
#  c. Each result lane register of the top fed by a partition, with less
#     than result_hold_margin_ps of hold on the views at FF, gets a delay
#     cell: the margin covers the 6.1 ps that flat timing reads below the
#     views, with the flow's hold margin on top.
set launch_flop   SDFHx2_ASAP7_75t_SL
set launch_inv    INVx4_ASAP7_75t_SL
set launch_buffer BUFx12f_ASAP7_75t_SL
set result_hold_margin_ps 15
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# A delay cell goes only where the pin's setup slack could carry the
# smallest one (about 15 ps at SS), as in the final stage's patch
set hold_pad_setup_ps 15

set db  [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Fill out, and every placed cell locked, so that only new and resized
# cells move (a locked filler stays)
remove_fillers
set masters {}
set held {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
# Incremental global routing, with M7 closed over the reserved bands of the
# top's region as in the global route stage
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

proc eco_swap {inst master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "eco_final: no master $master_name" }
  if {[[$inst getMaster] getName] eq $master_name} { return 0 }
  $inst swapMaster $master
  return 1
}
# The driver instance of a net, or "" for a port, a partition or none
proc eco_driver {net} {
  if {$net eq "NULL"} { return "" }
  set iterm [$net getFirstOutput]
  if {$iterm eq "NULL"} { return "" }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} { return "" }
  return $inst
}
proc eco_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return "NULL"
}

# a. Request launch into u_subtable0: back from each request pin through
# buffers and inverters to the register
set flops {}
set gates 0
set part0 [$block findInst u_subtable0]
foreach iterm [$part0 getITerms] {
  if {![string match req_in_* [[$iterm getMTerm] getName]]} continue
  set inst [eco_driver [$iterm getNet]]
  for {set depth 0} {$inst ne "" && $depth < 4} {incr depth} {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      dict set flops [$inst getName] $inst
      break
    }
    if {![regexp {^(INV|BUF)} $master]} {
      error "eco_final: [$inst getName] ($master) lies between a request launch register and u_subtable0"
    }
    if {$depth < 2 && [regexp {^INVx[12]_ASAP7} $master]} {
      incr gates [eco_swap $inst $launch_inv]
    } elseif {$depth == 0 && [regexp {^BUFx[23]_ASAP7} $master]} {
      incr gates [eco_swap $inst $launch_buffer]
    }
    set inst [eco_driver [eco_input_net $inst]]
  }
}
set swapped_flops 0
dict for {name inst} $flops { incr swapped_flops [eco_swap $inst $launch_flop] }
puts "eco_final: [dict size $flops] request launch registers, $swapped_flops of them to $launch_flop; $gates inverters and buffers on their way to u_subtable0 resized"
if {[dict size $flops] < 100} { error "eco_final: only [dict size $flops] request launch registers found" }

# b and c. Delay cells where hold is short. The timer's pin for an odb
# instance and terminal (odb keeps the brackets of a name escaped)
proc eco_pin {inst mterm} {
  set pin [get_pins -quiet "[$inst getName]/$mterm"]
  if {[llength $pin] != 1} { error "eco_final: no single pin [$inst getName]/$mterm" }
  return $pin
}
set hold_sites {}
dict for {name inst} $flops {
  foreach iterm [$inst getITerms] {
    set mterm [[$iterm getMTerm] getName]
    if {$mterm ni {D SI} || [$iterm getNet] eq "NULL"} continue
    set pin [eco_pin $inst $mterm]
    if {[get_property $pin slack_min] * 1.0 < $hold_margin_ps} {
      dict set hold_sites [list $inst $mterm] $hold_margin_ps
    }
  }
}
foreach inst [$block getInsts] {
  if {![string match result_lanes*_reg [$inst getName]]} continue
  set driver [eco_driver [[$inst findITerm D] getNet]]
  set from_partition [expr {$driver eq ""}]
  # Through top cells back to a partition's result pin
  for {set depth 0} {$driver ne "" && $depth < 8} {incr depth} {
    set net [eco_input_net $driver]
    if {$net eq "NULL"} break
    set output [$net getFirstOutput]
    if {$output ne "NULL" && [[[$output getInst] getMaster] isBlock]} { set from_partition 1; break }
    set driver [eco_driver $net]
  }
  if {!$from_partition} continue
  set pin [eco_pin $inst D]
  if {[get_property $pin slack_min] * 1.0 < $result_hold_margin_ps} {
    dict set hold_sites [list $inst D] $result_hold_margin_ps
  }
}
set pads 0
dict for {site margin} $hold_sites {
  set pin  [eco_pin {*}$site]
  set name [get_full_name $pin]
  set before_hold  [get_property $pin slack_min]
  set before_setup [get_property $pin slack_max]
  if {$before_setup < $setup_margin_ps + $hold_pad_setup_ps} {
    puts [format "eco_final: %s left short of hold (%.1f ps), its setup slack %.1f ps carries no delay cell" \
      $name $before_hold $before_setup]
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -load_pins $pin -buffer_cell [lindex $delay_cells 0] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_hold_pad -net_name eco_hold_net
  set pad [[[$iterm getNet] getFirstOutput] getInst]
  set pad_input [eco_pin $pad A]
  foreach master [lrange $delay_cells 1 end] {
    if {[get_property $pin slack_min] >= $margin} break
    set previous [$pad getMaster]
    $pad swapMaster [$db findMaster $master]
    if {[get_property $pad_input slack_max] < $setup_margin_ps} {
      $pad swapMaster $previous
      break
    }
  }
  puts [format "eco_final: %s behind %s, hold %.1f to %.1f ps, setup %.1f ps through it" \
    $name [[$pad getMaster] getName] $before_hold [get_property $pin slack_min] \
    [get_property $pad_input slack_max]]
  incr pads
}
puts "eco_final: $pads delay cells ahead of [dict size $hold_sites] pins short of hold"

# Placement of the new and resized cells, fill again, and the nets of the
# changed cells and of the cells around them taken off for the route. A
# register that keeps its place keeps the wires of its clock, data and scan
# pins, which lie where they were.
set changed {}
set origins {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    dict set origins $name [$inst getOrigin]
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
}
puts "eco_final: [llength $changed] cells new or resized"
detailed_placement
foreach inst $held {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
set fill_masters {}
foreach vt $all_vt {
  foreach cell $fill_cells { lappend fill_masters ${cell}_ASAP7_75t_[string map {VT ""} $vt] }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

set eco_nets {}
set moved 0
foreach inst $changed {
  set kept [expr {[string match SDFH* [[$inst getMaster] getName]] &&
                  [dict exists $masters [$inst getName]] &&
                  [$inst getOrigin] eq [dict get $origins [$inst getName]]}]
  if {!$kept && [dict exists $masters [$inst getName]]} { incr moved }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {$kept && [[$iterm getMTerm] getName] ne "QN"} continue
    dict set eco_nets [$net getName] 1
  }
}
# The nets of every standard cell within half a micron of a changed cell
set boxes {}
foreach inst $changed { lappend boxes [eco_box $inst] }
eco_nets_near $boxes eco_nets
dict for {name value} $eco_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco_final: $moved resized cells moved; [dict size $eco_nets] nets changed or on a cell within 0.5 um of a changed cell"
global_route -end_incremental -allow_congestion

# ----------------------------------------------------------------------------
# 2. Shorts of the last detailed route
# ----------------------------------------------------------------------------
# The final stage's log names the route that wrote its database: the second
# patch's, the first patch's, or else the route stage's
set handle [open $build/logs/final.log]
set log [read $handle]
close $handle
if {[regexp -line {^final: patch2 routed on try} $log]} {
  set report $build/reports/patch2_drc.rpt
} elseif {[regexp -line {^final: patch routed on try} $log]} {
  set report $build/reports/patch_drc.rpt
} else {
  set report $build/reports/route_drc.rpt
}
set handle [open $report]
set text [read $handle]
close $handle
set nets {}
dict for {name net} $eco_nets { dict set nets $name 1 }
set markers 0
foreach {match type sources} [regexp -all -inline -line {^violation type: (.*)\n\s*srcs: (.*)$} $text] {
  incr markers
  foreach source [split [string trim $sources] " "] {
    if {![string match net:* $source]} continue
    set net [$block findNet [string range $source 4 end]]
    if {$net eq "NULL"} { error "eco_final: $report names $source, which does not exist" }
    if {[$net isSpecial]} continue
    if {![llength [$net getGuides]]} { error "eco_final: [$net getName] has no guides" }
    dict set nets [$net getName] 1
  }
}
if {$markers != [regexp -all -line {^\s*violation type:} $text]} {
  error "eco_final: not every marker of $report was read"
}
puts "eco_final: $markers markers in [file tail $report], [dict size $nets] signal nets in them"
write_db $build/eco_final_named.odb

# A try that stops on a pin without access point (DRT-1231) is followed by
# one that also routes again that pin's net and the small signal nets of the
# cells within half a micron of it, as the final stage's patch does. A try
# that ends with markers is followed by one that starts from its database and
# routes again only the markers' signal nets and the small signal nets of the
# cells within half a micron of each marker (on run E30c the short of the
# final stage stayed in a route of 3,174 nets and went in one of 32).
set source eco_final_named.odb
for {set try 1} {$try <= 5} {incr try} {
  set handle [open $build/eco_final_nets.txt w]
  puts $handle "# nets whose wires route try $try of eco_final.tcl takes off, from $source"
  foreach name [lsort [dict keys $nets]] { puts $handle $name }
  close $handle
  set log $build/logs/eco_final_route_$try.log
  set ::env(ENGINE_ECO_ROUTE) $try
  set ::env(ENGINE_ECO_SOURCE) $source
  set failed [catch {exec openroad -no_init -no_splash -exit -threads $::env(ENGINE_THREADS) \
                       [info script] >& $log} message]
  unset ::env(ENGINE_ECO_ROUTE)
  if {!$failed} {
    puts "eco_final: routed on try $try (logs/eco_final_route_$try.log)"
    exit
  }
  set handle [open $log]
  set text [read $handle]
  close $handle
  set pins [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text]
  if {[llength $pins]} {
    foreach {line pin_name} $pins {
      set slash [string last / $pin_name]
      set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $inst_name]] }
      if {$inst eq "NULL"} { error "eco_final: no instance for $pin_name in $log" }
      dict set nets [[[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet] getName] 1
      eco_nets_near [list [eco_box $inst]] nets
      puts "eco_final: route try $try stopped on $pin_name without access point; [dict size $nets] nets for the next"
    }
    continue
  }
  if {![regexp -line {^eco_final: ([0-9]+) markers after the detailed route} $text -> left] || !$left ||
      ![file exists $build/eco_final.odb]} {
    error "eco_final: route try $try failed ($message), see $log"
  }
  # The markers of the try's report, in microns, and their nets
  set handle [open $build/reports/eco_final_drc.rpt]
  set report [read $handle]
  close $handle
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  set boxes {}
  set read 0
  foreach {match sources x1 y1 x2 y2} [regexp -all -inline -line \
      {^\s*srcs: (.*)\n\s*bbox = \(\s*(\S+),\s*(\S+)\) - \(\s*(\S+),\s*(\S+)\)} $report] {
    incr read
    foreach source [split [string trim $sources] " "] {
      if {![string match net:* $source]} continue
      set net [$block findNet [string range $source 4 end]]
      if {$net eq "NULL"} { error "eco_final: eco_final_drc.rpt names $source, which does not exist" }
      if {![$net isSpecial]} { dict set nets [$net getName] 1 }
    }
    lappend boxes [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
  }
  eco_nets_near $boxes nets
  if {$read != $left} { error "eco_final: $read of $left markers of eco_final_drc.rpt read" }
  file copy -force $build/eco_final.odb $build/eco_final_try$try.odb
  set source eco_final_try$try.odb
  puts "eco_final: route try $try left $left markers; [dict size $nets] nets of them and around them for the next, from its database"
}
error "eco_final: no route in 5 tries"
