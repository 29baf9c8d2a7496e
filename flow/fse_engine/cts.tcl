# ----------------------------------------------------------------------------
# cts.tcl : engine clock trunk, register trees and repair
# ----------------------------------------------------------------------------
source $::env(ENGINE_FLOW)/settings.tcl
source $::env(ENGINE_FLOW)/load.tcl

set build $::env(ENGINE_BUILD)
engine_read_checkpoint placed.odb
engine_set_rc
set_wire_rc -clock -layer M5
engine_read_sdc

# Hold repair may use the HB delay cells, which the placement list bars
set cts_dont_use {}
foreach cell [get_lib_cells $place_dont_use] {
  if {![string match HB* [get_name $cell]]} {
    lappend cts_dont_use $cell
  }
}
set_dont_use $cts_dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

proc to_um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc make_clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc place_buffer {master_name name x y} {
  global block db dbu
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# apart from the registers. Their pins and the partitions' pins leave the
# clock net here: the SRAMs join the register tree and the partitions the
# trunk afterwards.
set sram_clocks {}
set part_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne $sram_master && $master ne $part_master} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] eq "NULL"} {
    error "[$inst getName] has no clock"
  }
  if {$master eq $sram_master} {
    lappend sram_clocks [list $pin [$pin getNet]]
  } else {
    lappend part_clocks [list [$inst getName] $pin]
  }
  $pin disconnect
}
set part_clocks [lsort -index 0 $part_clocks]
puts "cts: [llength $sram_clocks] SRAM and [llength $part_clocks] partition clock pins taken off"

# The reset's last station is one register a partition, placed beside the
# partition's pin. On the register tree those four sinks spread it over the
# whole strip: 9 to 10 levels, 224 dummy loads and 350 ps more insertion
# (run E10). They leave the clock net too, and hang on their partition's tap.
set reset_clocks {}
foreach inst [$block getInsts] {
  if {![regexp {^part_rst_n\\?\[([0-9]+)\\?\]_reg$} [$inst getName] -> part]} continue
  set pin [$inst findITerm CLK]
  if {[$pin getNet] eq "NULL"} { error "[$inst getName] has no clock" }
  dict set reset_clocks u_subtable$part $pin
  $pin disconnect
}
if {[dict size $reset_clocks] != [llength $part_clocks]} {
  error "cts: [dict size $reset_clocks] partition reset registers for [llength $part_clocks] partitions"
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Synthesis maps every gate to ICGx1, whose weak output left the gated
# subtrees about 120 ps later on global routes than the tree stage had them
# (run E11). ICGx4 kept a partition's gated subtrees within 30 ps of its
# free tree (run S10's tree).
foreach inst [$block getInsts] {
  if {[regexp {^ICGx1_(ASAP7_75t_.*)$} [[$inst getMaster] getName] -> suffix]} {
    $inst swapMaster [$db findMaster "${gate_master}_$suffix"]
  }
}
detailed_placement

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------
# clk and pclk each get an ordinary tree from their port. (The builder's
# -balance_levels is obsolete in this OpenROAD and was dropped: run E10's
# tree came out the same with and without it.)
# The builder takes the 28 clock gates for macro sinks and clusters them in
# fours up to 324 um across: clknet_leaf_6_clk drove four gates over a
# 127 um span and gave 74.6 ps of clock slew at TT at two of them (run E21),
# against 60 ps. Their clusters are held to 30 um, as the partition's leaves.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -macro_clustering_max_diameter 30 -repair_clock_nets

# Long clock wires
# The builder repairs only wires longer than the Liberty's limits allow
# (173 um): on run E17 the clk port drove 141 um to the register tree's
# first buffer (78.6 ps of slew at TT in the clock-tree check) and a leaf
# net spread 40 to 60 um over clock gates (76.7 ps at an ICG's CLK). Wires
# beyond clock_wire_um get repeaters of the leaf buffers' drive, as in the
# partition.
set clock_wire_um 60
estimate_parasitics -placement
repair_clock_nets -max_wire_length $clock_wire_um
set repeaters 0
foreach inst [$block getInsts] {
  if {![regexp {^(wire|max_length)[0-9]+$} [$inst getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  $inst swapMaster [$db findMaster $sram_leaf_buffer]
  incr repeaters
}
puts "cts: $repeaters clock repeaters on wires beyond $clock_wire_um um"
detailed_placement

# Leaf nets of the ungated register tree of a net
proc register_leaves {net} {
  set leaves {}
  set drives_register 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match CKINV* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set leaves [concat $leaves [register_leaves [$output getNet]]]
        }
      }
    } elseif {[string match SDF* $master] || [string match DFF* $master]} {
      set drives_register 1
    }
  }
  if {$drives_register} {
    lappend leaves $net
  }
  return $leaves
}

# ----------------------------------------------------------------------------
# SRAM leaves
# ----------------------------------------------------------------------------
# Each SRAM gets a leaf buffer of its own beside its clock pin, driven from
# the net that feeds the nearest register leaf, so that its clock arrives
# with the registers' and its pin loads no register leaf.
set clock_port_net [[$block findBTerm clk] getNet]
set leaves [register_leaves $clock_port_net]
set index 0
foreach entry $sram_clocks {
  lassign $entry pin original
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf for [[$pin getInst] getName]"
  }
  set parent [[[$best getInst] findITerm A] getNet]
  set buffer [place_buffer $sram_leaf_buffer clkbuf_sram_$index [to_um $pin_x] [expr {[to_um $pin_y] - 2.0}]]
  set net [make_clock_net clknet_sram_$index]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "cts: %s on clkbuf_sram_%d, %.1f um from leaf %s" [[$pin getInst] getName] $index \
    [to_um $best_distance] [[$best getInst] getName]]
  incr index
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# A chain of buffers along the middle of the south channel from the clk
# port eastward, with a junction under each partition's clock pin. Each
# junction drives the next span and a tap buffer just below the pin, whose
# short M5 tap climbs to the pin.
set part_bottom [to_um [[[$block findInst [lindex $part_clocks 0 0]] getBBox] yMin]]
set trunk_y [expr {$part_bottom / 2.0}]
set tap_y   [expr {$part_bottom - 2.0}]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x  [to_um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]

set trunk_root [place_buffer $trunk_buffer clk_trunk_root $port_x $trunk_y]
[$trunk_root findITerm A] connect $clock_port_net
set trunk_net [make_clock_net clk_trunk_net_0]
[$trunk_root findITerm Y] connect $trunk_net

set trunk_x $port_x
set span 0
set taps {}
foreach entry $part_clocks {
  lassign $entry part_name pin
  lassign [$pin getAvgXY] found pin_x pin_y
  set pin_x [to_um $pin_x]

  # Repeaters on the way to the junction
  set repeaters [expr {int(ceil(($pin_x - $trunk_x) / $trunk_span_um)) - 1}]
  set step [expr {($pin_x - $trunk_x) / ($repeaters + 1)}]
  for {set count 1} {$count <= $repeaters + 1} {incr count} {
    incr span
    set x [expr {$trunk_x + $count * $step}]
    set repeater [place_buffer $trunk_buffer clk_trunk_$span $x $trunk_y]
    [$repeater findITerm A] connect $trunk_net
    set trunk_net [make_clock_net clk_trunk_net_$span]
    [$repeater findITerm Y] connect $trunk_net
  }
  set trunk_x $pin_x

  set tap [place_buffer $tap_buffer ${part_name}_clk_tap $pin_x $tap_y]
  [$tap findITerm A] connect $trunk_net
  set tap_net [make_clock_net ${part_name}_clk]
  [$tap findITerm Y] connect $tap_net
  $pin connect $tap_net
  lappend taps [list $part_name $tap]
}
puts "cts: trunk of $span buffers, [llength $taps] taps"

detailed_placement
foreach inst [$block getInsts] {
  if {[string match clk_trunk_* [$inst getName]] || [string match *_clk_tap [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Latencies
# ----------------------------------------------------------------------------
# Clock arrival in ps at one pin, slow corner, rising edge, midway between
# early and late as the port budgets take it
proc arrival_ps {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk slow] * 1e12}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Latency inside the partition: the mean over its registers that its
# abstract writes, else its Liberty's clock tree path, else the assumed
# figure. The Liberty's path is the latest register's: a trunk balanced on
# it left the partitions' registers 30 to 56 ps ahead of the top's at the
# fast corner in flat timing (run E10 with S08).
proc part_latency {} {
  global part_latency_ps
  set clock_file [engine_env ENGINE_PART_CLOCK_SLOW]
  if {$clock_file ne ""} {
    set handle [open $clock_file]
    set text [read $handle]
    close $handle
    if {![regexp -line {^mean_latency_ps\s+([0-9.]+)$} $text -> value]} {
      error "cts: no mean_latency_ps in $clock_file"
    }
    return $value
  }
  set lib [engine_env ENGINE_PART_LIB_SLOW]
  if {$lib eq ""} {
    return $part_latency_ps
  }
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set values {}
  foreach {match body} [regexp -all -inline {max_clock_tree_path\s*;.*?cell_rise\s*\([^)]*\)\s*\{(.*?)\}} $text] {
    if {[regexp {values\s*\(\s*"([^"]*)"} $body -> row]} {
      foreach value [split $row ,] {
        lappend values [string trim $value]
      }
    }
  }
  if {![llength $values]} {
    error "cts: no max_clock_tree_path in $lib"
  }
  set scale [expr {[regexp {time_unit\s*:\s*"1ns"} $text] ? 1000.0 : 1.0}]
  return [expr {[mean $values] * $scale}]
}

# Registers at the far end of a net, through buffers and inverters: the
# driving register upstream, the capturing registers downstream
proc registers_through {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$direction eq "up" && ![$iterm isOutputSignal]} continue
    if {$direction eq "down" && ![$iterm isInputSignal]} continue
    if {[regexp {^(SDF|DFF)} $master]} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV)} $master]} {
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || $next eq $net || [$next getSigType] ne "SIGNAL"} continue
        set found [concat $found [registers_through $next $direction]]
      }
    }
  }
  return $found
}

# Top registers at both ends of the bus segments to u_subtable0: the launch
# registers of the request and the capture registers of the results
set first_part [lindex $part_clocks 0 0]
set port_registers {}
foreach iterm [[$block findInst $first_part] getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  set pin_name [[$iterm getMTerm] getName]
  if {[string match req_in_* $pin_name]} {
    set port_registers [concat $port_registers [registers_through $net up]]
  } elseif {[string match rsp_out_lanes* $pin_name]} {
    set port_registers [concat $port_registers [registers_through $net down]]
  }
}
set port_clock_pins {}
foreach inst [lsort -unique $port_registers] {
  lappend port_clock_pins [get_pins [get_full_name [get_cells [$inst getName]]]/CLK]
}
if {![llength $port_clock_pins]} {
  error "cts: no port registers found at $first_part"
}
set inner_latency [part_latency]
puts [format "cts: %d top port registers, partition latency %.1f ps" [llength $port_clock_pins] $inner_latency]

proc top_ports_ps {} {
  global port_clock_pins
  set times {}
  foreach pin $port_clock_pins {
    lappend times [arrival_ps $pin]
  }
  return [mean $times]
}

proc tap_arrivals {} {
  global part_clocks
  set found {}
  foreach entry $part_clocks {
    lassign $entry part_name
    dict set found $part_name [arrival_ps [get_pins $part_name/clk]]
  }
  return $found
}

# Pad buffer ahead of the given input pins, placed beside the first.
# insert_buffer may add a number to the name, so the buffer is returned.
set pads 0
proc pad_ahead {pins} {
  global pad_buffer pads block dbu
  set iterm [sta::sta_to_db_pin [lindex $pins 0]]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell $pad_buffer -load_pins $pins \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 1.0}]] \
    -buffer_name clk_pad_$pads -net_name clk_pad_net_$pads
  set net [$iterm getNet]
  $net setSigType CLOCK
  incr pads
  return [[$net getFirstOutput] getInst]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Nearer partitions are clocked earlier. Each tap that leads the farthest
# one by more than half a pad buffer gets as many pad buffers ahead of it as
# the lead holds, and the arrivals are measured again.
for {set round 0} {$round < $pad_rounds} {incr round} {
  set arrivals [tap_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set padded 0
  dict for {part_name time} $arrivals {
    puts [format "cts: tap round %d, %s at %.1f ps" $round $part_name $time]
    set count [expr {max(1, round(($latest - $time) / $pad_step_ps))}]
    if {$latest - $time > $pad_step_ps / 2.0} {
      for {set pad 0} {$pad < $count} {incr pad} {
        pad_ahead [get_pins ${part_name}_clk_tap/A]
      }
      incr padded
    }
  }
  if {!$padded} break
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Partition reset registers
# ----------------------------------------------------------------------------
# Each hangs on its partition's tap net behind as many pad buffers as the
# partition's own latency holds, so that it is clocked with the partition's
# port registers, which capture it.
set reset_pads 0
dict for {part_name pin} $reset_clocks {
  $pin connect [[[$block findInst ${part_name}_clk_tap] findITerm Y] getNet]
}
# The estimator must see the new loads before a buffer goes in
estimate_parasitics -placement
dict for {part_name pin} $reset_clocks {
  set clock_pin [get_pins [get_full_name [get_cells [[$pin getInst] getName]]]/CLK]
  for {set pad 0} {$pad < max(1, round($inner_latency / $pad_step_ps))} {incr pad} {
    pad_ahead $clock_pin
    incr reset_pads
  }
}
estimate_parasitics -placement
foreach part_name [dict keys $reset_clocks] {
  set pin [dict get $reset_clocks $part_name]
  set clock_pin [get_pins [get_full_name [get_cells [[$pin getInst] getName]]]/CLK]
  puts [format "cts: %s reset register at %.1f ps, partition registers at %.1f ps" $part_name \
    [arrival_ps $clock_pin] [expr {[arrival_ps [get_pins $part_name/clk]] + $inner_latency}]]
}
puts "cts: $reset_pads pad buffers ahead of the partition reset registers"

# ----------------------------------------------------------------------------
# Registers on the top's own ports
# ----------------------------------------------------------------------------
# The engine's port budgets count from the mean arrival of all its
# registers, and sign-off holds each register on a port path within 5% of
# the period of that mean. Ungated leaves came about 100 ps ahead of it (run E09), which cost
# setup at the update port and drew hold buffers onto the same paths. A leaf
# whose port registers lead the mean by more than half a pad buffer gets a
# pad buffer ahead of its leaf buffer, one a round.
proc clk_arrival_ps {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk slow]} {
    return ""
  }
  return [expr {[dict get $times clk slow] * 1e12}]
}

# Registers on the paths of the top's own ports: through the combinational
# cells from each input to the first registers' D pins, and back from each
# output to the registers that drive it (odb, since the timer's fan-out
# search took minutes a port)
proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}
proc is_gate {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![regexp {^(SDF|DFF|ICG|TIE)} [$master getName]]}]
}

set static_ports {rst_n presetn scan_en test_mode}
set own_registers {}
set seen {}
set ahead {}
set behind {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {$name in $static_ports || [regexp {^(scan_|clk$|pclk$)} $name]} continue
  if {[$bterm getIoType] eq "INPUT"} { lappend ahead $net } else { lappend behind $net }
}
while {[llength $ahead]} {
  set net [lindex $ahead end]
  set ahead [lrange $ahead 0 end-1]
  if {[dict exists $seen [$net getId]]} continue
  dict set seen [$net getId] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} { dict set own_registers [$inst getName] $inst }
    } elseif {[is_gate $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend ahead [$output getNet] }
      }
    }
  }
}
set seen {}
while {[llength $behind]} {
  set net [lindex $behind end]
  set behind [lrange $behind 0 end-1]
  if {[dict exists $seen [$net getId]]} continue
  dict set seen [$net getId] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      dict set own_registers [$inst getName] $inst
    } elseif {[is_gate $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
          lappend behind [$input getNet]
        }
      }
    }
  }
}
puts "cts: [dict size $own_registers] registers on the top's own port paths"

# Leaf nets of those registers by name, with the STA net and each
# register's arrival
proc own_leaves {} {
  global own_registers
  set leaves {}
  set nets {}
  dict for {name inst} $own_registers {
    set clock_pin [get_pins -quiet [get_full_name [get_cells [$inst getName]]]/CLK]
    if {[llength $clock_pin] != 1} continue
    set time [clk_arrival_ps $clock_pin]
    if {$time eq ""} continue
    set net [get_nets -of_objects $clock_pin]
    dict set nets [get_full_name $net] $net
    dict lappend leaves [get_full_name $net] $time
  }
  return [list $leaves $nets]
}

# A leaf here is a buffer whose output drives register clock pins only; a
# register on a buffer further up is left alone, since a pad there would
# move a whole subtree. The target is the mean arrival over all registers,
# which the budgets count from (at_mean_arrival).
proc leaf_driver_input {net} {
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} { return "" }
  set cell [get_cells -of_objects $driver]
  if {![string match BUF* [get_property $cell ref_name]]} { return "" }
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    if {![string match SDF* [get_property [get_cells -of_objects $load] ref_name]]} { return "" }
  }
  set input [get_pins -quiet -of_objects $cell -filter "direction==input"]
  if {[llength $input] != 1} { return "" }
  return $input
}

set own_pads 0
for {set round 0} {$round < $pad_rounds} {incr round} {
  lassign [own_leaves] leaves nets
  set all [concat {*}[dict values $leaves]]
  if {![llength $all]} {
    error "cts: no clk registers on the top's own ports"
  }
  lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
  set own_target [expr {[dict get $clock_means slow] * 1e12}]
  set early {}
  dict for {net_name times} $leaves {
    if {$own_target - [mean $times] > $pad_step_ps / 2.0} { lappend early $net_name }
  }
  puts [format "cts: own port round %d, %d registers, mean %.1f ps (target %.1f), %.1f to %.1f ps, %d leaves ahead" \
    $round [llength $all] [mean $all] $own_target [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [llength $early]]
  set padded 0
  foreach net_name $early {
    set input [leaf_driver_input [dict get $nets $net_name]]
    if {$input eq ""} continue
    pad_ahead $input
    incr own_pads
    incr padded
  }
  if {!$padded} break
  estimate_parasitics -placement
}
puts "cts: $own_pads pad buffers ahead of leaves of the top's port registers"

# ----------------------------------------------------------------------------
# Top against partitions
# ----------------------------------------------------------------------------
# A partition's port registers are clocked at its pin's arrival plus its own
# latency. The side that is ahead, the trunk or the top's register tree, is
# padded at its root until the two ends of a bus segment are within half a
# pad buffer.
set top_roots {}
foreach iterm [$clock_port_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clk_trunk_root"} {
    lappend top_roots [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
for {set round 0} {$round < $pad_rounds} {incr round} {
  set parts [expr {[mean [dict values [tap_arrivals]]] + $inner_latency}]
  set top [top_ports_ps]
  puts [format "cts: balance round %d, top port registers %.1f ps, partition port registers %.1f ps" \
    $round $top $parts]
  if {abs($top - $parts) <= $pad_step_ps / 2.0} break
  set count [expr {max(1, round(abs($top - $parts) / $pad_step_ps))}]
  for {set pad 0} {$pad < $count} {incr pad} {
    if {$top > $parts} {
      pad_ahead [get_pins clk_trunk_root/A]
    } else {
      set buffer [pad_ahead $top_roots]
      set top_roots [get_pins [$buffer getName]/A]
    }
  }
  estimate_parasitics -placement
}
puts "cts: $pads pad buffers"
detailed_placement

# Tree before repair
write_db $build/cts_tree.odb

# ----------------------------------------------------------------------------
# Repair on the built tree
# ----------------------------------------------------------------------------
# Port budgets follow the tree, so the constraints are read again
engine_read_sdc 1
estimate_parasitics -placement
report_clock_skew -setup

# Each setup move takes about 4 s on the built tree, so the repair is
# capped and the rest is left to the routed netlist.
repair_timing -setup -setup_margin $setup_margin_ps -skip_last_gasp \
  -repair_tns 0 -max_iterations $cts_repair_iterations
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
write_db $build/cts.odb

set handle [open $build/reports/cts_clock.txt w]
puts $handle [format "%-28s %9s" pin slow_ps]
foreach pin $port_clock_pins {
  puts $handle [format "%-28s %9.1f" [get_full_name $pin] [arrival_ps $pin]]
}
dict for {part_name time} [tap_arrivals] {
  puts $handle [format "%-28s %9.1f" $part_name/clk $time]
  puts $handle [format "%-28s %9.1f" "$part_name registers" [expr {$time + $inner_latency}]]
}
puts $handle [format "%-28s %9.1f" "top port registers, mean" [top_ports_ps]]
close $handle

engine_report_metrics $build/reports/cts_metrics.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance input_pin fanout} -digits 1 > $build/reports/cts_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance input_pin fanout} -digits 1 > $build/reports/cts_hold.txt
report_clock_skew -setup > $build/reports/cts_skew.txt
