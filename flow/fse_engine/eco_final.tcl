# ----------------------------------------------------------------------------
# eco_final.tcl : engine post-route ECO on the final database
# ----------------------------------------------------------------------------
# Reads the final stage's database and writes eco_final.odb, .def, .v and
# _pg.v, with two changes and nothing else:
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
# ----------------------------------------------------------------------------
source $::env(ENGINE_FLOW)/settings.tcl
source $::env(ENGINE_FLOW)/load.tcl

set build $::env(ENGINE_BUILD)

# ----------------------------------------------------------------------------
# Route try
# ----------------------------------------------------------------------------
# The detailed route runs in a session of its own for each try, since the
# router cannot be started again in a session that it stopped
if {[info exists ::env(ENGINE_ECO_ROUTE)]} {
  engine_read_checkpoint eco_final_named.odb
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
# cells within half a micron of it, as the final stage's patch does
set halo [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
for {set try 1} {$try <= 5} {incr try} {
  set handle [open $build/eco_final_nets.txt w]
  puts $handle "# nets whose wires route try $try of eco_final.tcl takes off"
  foreach name [lsort [dict keys $nets]] { puts $handle $name }
  close $handle
  set log $build/logs/eco_final_route_$try.log
  set ::env(ENGINE_ECO_ROUTE) $try
  set failed [catch {exec openroad -no_init -no_splash -exit -threads $::env(ENGINE_THREADS) \
                       [info script] >& $log} message]
  unset ::env(ENGINE_ECO_ROUTE)
  if {!$failed} {
    puts "eco_final: routed on try $try (logs/eco_final_route_$try.log)"
    exit
  }
  set handle [open $log]
  set pins [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
  close $handle
  if {![llength $pins]} { error "eco_final: route try $try failed ($message), see $log" }
  foreach {line pin_name} $pins {
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $inst_name]] }
    if {$inst eq "NULL"} { error "eco_final: no instance for $pin_name in $log" }
    dict set nets [[[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet] getName] 1
    set box [$inst getBBox]
    foreach other [$block getInsts] {
      if {[[$other getMaster] isBlock]} continue
      set near [$other getBBox]
      if {[$near xMax] < [$box xMin] - $halo || [$near xMin] > [$box xMax] + $halo ||
          [$near yMax] < [$box yMin] - $halo || [$near yMin] > [$box yMax] + $halo} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 8} continue
        dict set nets [$net getName] 1
      }
    }
    puts "eco_final: route try $try stopped on $pin_name without access point; [dict size $nets] nets for the next"
  }
}
error "eco_final: no route in 5 tries"
