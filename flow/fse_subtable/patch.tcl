# ----------------------------------------------------------------------------
# patch.tcl : fse_subtable repair on extracted parasitics
# ----------------------------------------------------------------------------
source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_SETTINGS)

set out $::env(STAGE_DIR)
load_checkpoint [file join $out routed.odb] 1
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Threshold-voltage swaps
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
}
source [file join [file dirname [info script]] swaps.tcl]
apply_swaps [file join $out eco.swaps]

# The ECO stage's extraction of the routed block. Extraction in this session
# would drop the router's patches from the database that is written.
foreach corner [dict keys $::env(FLOW_CORNERS)] {
  read_spef -corner $corner [file join $out eco.spef]
}
read_constraints 1
set_propagated_clock [all_clocks]
stage_report patch_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Slew and capacitance as the routed wires give them, where the ECO's swaps
# could not reach: in run S13 an HB4xp67 hold buffer drove a long scan
# wire at 345 ps. Every placed cell is locked, so that only new and resized
# cells move, and hold is repaired after, on the same parasitics.
# A BUFx4 there drove net3032's 56 loads over 50 um at 361 ps of slew at SS
# after the patch's route (run S17e), against 320 ps.
set patch_buffer BUFx12f_ASAP7_75t_L
set masters {}
set held {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
global_route -start_incremental

# Nets over the slew or capacitance limit. A resize judged on estimated wires
# left the net 2 ps under its old slew (run S13, first patch), so each such
# net gets a buffer instead: beside its driver for the whole net, or at the
# loads over the limit when only some are. A BUFx12f at the driver of the
# scan enable's net716 of run S21b (40 loads over 55 by 35 um) left four of
# its loads at up to 356 ps.
with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
set slow_nets {}
set slow_loads {}
foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
  set pin [get_pins $name]
  set net [get_full_name [get_nets -of_objects $pin]]
  if {$net ni $slow_nets} { lappend slow_nets $net }
  if {[get_property $pin direction] eq "input"} { dict lappend slow_loads $net $pin }
}
set buffers 0
set dbu [$block getDbUnitsPerMicron]
foreach name $slow_nets {
  set loads [get_pins -of_objects [get_nets $name] -filter "direction==input"]
  set late [expr {[dict exists $slow_loads $name] ? [lsort -unique [dict get $slow_loads $name]] : {}}]
  if {[llength $late] && [llength $late] < [llength $loads]} {
    set xs {}
    set ys {}
    foreach pin $late {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    insert_buffer -buffer_cell $patch_buffer -load_pins $late \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name patch_buffer
    puts "patch: $name, [llength $late] of [llength $loads] loads over the limit get a buffer of their own"
  } else {
    set driver [get_pins -of_objects [get_nets $name] -filter "direction==output"]
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
    insert_buffer -net $name -buffer_cell $patch_buffer \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name patch_buffer
    puts "patch: $name gets a buffer at its driver"
  }
  incr buffers
}
puts "patch: $buffers nets over the slew or capacitance limit get a buffer"

# Clock slew. The clock-tree check across levels holds every pin of the
# tree to 60 ps at TT: on run S13 the loads of a BUFx4f repeater on a long
# clock wire (wire4040) read 71.8 ps there and 86.2 ps at SS. A limit of
# 66 ps at SS keeps a margin on that (60 ps at TT is about 72 ps at SS on
# these nets).
source [file join [file dirname [info script]] clock_balance.tcl]
repair_clock_slew 66 patch

# Bus leaves on the routed extraction. The window of run S21b held through
# detailed routing (16.1 ps) and was lost to the clock slew repair of the
# two early leaves' parent, so the trim follows that repair.
trim_bus_leaves spef patch

repair_timing -hold -hold_margin 5

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
}
puts "patch: [llength $changed] cells new or resized"
detailed_placement
foreach inst $held {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "patch: [dict size $nets] nets routed again"
global_route -end_incremental -allow_congestion

# The router takes every net again from its guides, so a patch costs a
# whole detailed route
# The router can stop on a pin without an access point (DRT-1231) on a net
# that the patch did not touch: run S17e stopped so on the SE pins of
# stage_probe_reg and g_pair[1].g_way[0].u_way.stage_key[77]_reg, which
# abut a hold buffer and a clock buffer of the routed block. Taking off the
# two SE nets' wires alone left the same error on the next try. The wires
# of every net of the cell and of the cells within 1 um of it are taken
# off, and the route is run again, twice at most.
if {[dict size $nets]} {
  for {set try 1} {1} {incr try} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc [file join $out patch_drc.rpt] -drc_report_iter_step 1 -or_seed 1 \
        -verbose 1 -droute_end_iter $route_end_iteration
    } message]
    set text [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {![string match *DRT-1231* $message] || ![llength $pins] || $try > 2} { error $message }
    set near [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
    foreach {match pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} { error "patch: no instance for the pin $pin" }
      set box [$inst getBBox]
      set cleared 0
      foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < [$box xMin] - $near || [$other_box xMin] > [$box xMax] + $near ||
            [$other_box yMax] < [$box yMin] - $near || [$other_box yMin] > [$box yMax] + $near} continue
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
      puts "patch: route try $try stopped at $pin without an access point; $cleared nets at and beside it are routed again"
    }
  }
  set handle [open [file join $out patch_drc.rpt]]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  puts "patch: $markers markers after routing"
}
connect_supplies
check_placement
write_db [file join $out patched.odb]
stage_report patch
