# ----------------------------------------------------------------------------
# bus_segments.tcl : length and delay of each bus segment
# ----------------------------------------------------------------------------
# sta -exit scripts/bus_segments.tcl, with the settings of flat_load.tcl and
# BUS_LENGTHS naming the table that bus_lengths.tcl wrote. The func mode
# reports the request, result, reset and scan enable buses, the clock and
# test_mode, and the shift mode reports the scan chains.

set check_name bus_segments
source [file join [file dirname [info script]] flat_load.tcl]

# ----------------------------------------------------------------------------
# Routed lengths
# ----------------------------------------------------------------------------
set table_file [input_file [setting BUS_LENGTHS]]
set lengths {}
set layer_lengths {}
set handle [open $table_file]
while {[gets $handle line] >= 0} {
  lassign [split $line " "] level name length split
  if {$level eq "source"} {
    puts "lengths of $name from $length"
    continue
  }
  set key "$level $name"
  dict set lengths $key [expr {[dict exists $lengths $key] ? "ambiguous" : $length}]
  dict set layer_lengths $key [string map {: " " , " "} $split]
}
close $handle

# Key of a net in the lengths table, from its name as the timer gives it
proc net_key {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^u_subtable[0-3]/(.*)$} $name -> local]} { return "fse_subtable $local" }
  return "fse_engine $name"
}

# Routed length in um of a net
proc net_length {name} {
  global lengths
  set key [net_key $name]
  if {![dict exists $lengths $key]} { stop "lengths: no net $name in the [lindex $key 0] database" }
  set length [dict get $lengths $key]
  if {![string is double -strict $length]} { stop "lengths: net $name of [lindex $key 0] is $length" }
  return $length
}

# Routed length in um on each layer of a net
proc net_layers {name} {
  return [dict get $::layer_lengths [net_key $name]]
}

# Layers that carry a tenth of a segment or more, by share
proc layer_mix {layers length} {
  set shares {}
  dict for {layer value} $layers {
    if {$value >= 0.1 * $length} { lappend shares [list $layer [expr {round(100.0 * $value / $length)}]] }
  }
  return [join [lmap share [lsort -integer -decreasing -index 1 $shares] { join $share " " }] {% }]%
}

proc find_pins {pattern} {
  set pins [get_pins -quiet $pattern]
  if {![llength $pins]} { stop "netlist: no pins $pattern" }
  return $pins
}

# Net of a leaf pin or top-level port at its own level
proc leaf_net {label name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    stop "$label: no pin $name"
  }
  if {$net eq "" || $net eq "NULL"} { stop "$label: no net at $name" }
  return [get_full_name $net]
}

# Net inside the partition at one of its pins, or ""
proc inner_net {pin} {
  set net [[$pin term] net]
  if {$net eq "" || $net eq "NULL"} { return "" }
  return [get_full_name $net]
}

# ----------------------------------------------------------------------------
# Worst path as points
# ----------------------------------------------------------------------------
# The late path with the least slack, read from report_checks. Returns
# {slack clock data}: clock holds the launch clock's points up to the
# register's clock pin and data the points from that pin (or the input port)
# to the end. A point is {name time} for a leaf pin or port and {name ""}
# for a partition pin, which the timer passes with no arrival of its own.
proc worst_path {label options} {
  sta::redirect_string_begin
  report_checks {*}$options -path_delay max -format full_clock_expanded \
    -fields {input_pins hier_pins} -digits 3
  set text [sta::redirect_string_end]

  set best {}
  foreach report [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
    set lines [split $report \n]
    regexp {^\s*(\S+)} [lindex $lines 0] -> start
    set clock {}
    set data {}
    set slack ""
    set section clock
    foreach line $lines {
      if {[string match {*data arrival time*} $line]} { set section done }
      if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} break
      if {$section eq "done"} continue
      if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\([^)]*\)$} $line -> time name]} {
        if {$name eq $start || [string first $start/ $name] == 0} { set section data }
        lappend $section [list $name $time]
      } elseif {[regexp {^\s+(\S+)\s+\(fse_subtable\)$} $line -> name]} {
        lappend $section [list $name ""]
      }
    }
    if {$slack eq "" || ![llength $data]} { stop "$label: unparsed path report from $start" }
    if {$best eq "" || $slack < [lindex $best 0]} { set best [list $slack $clock $data] }
  }
  if {$best eq ""} { stop "$label: no constrained path" }
  return $best
}

# ----------------------------------------------------------------------------
# Points to segments
# ----------------------------------------------------------------------------
# Segments end at partition pins. The timer has arrivals at leaf pins only,
# so the wire across a pin is timed in the top's segment on its side (launch,
# channel or capture), while its length is split at the pin between the two
# databases. Returns {kind level from to length delay} for each segment.
proc segments {label points} {
  set leaves {}
  set boundaries {}
  for {set index 0} {$index < [llength $points]} {incr index} {
    if {[lindex $points $index 1] ne ""} { lappend leaves $index } else { lappend boundaries $index }
  }
  if {![llength $boundaries]} { stop "$label: the path crosses no partition pin" }

  # Each boundary's time is the arrival at the nearest leaf on the
  # partition's side of the pin
  set marks [list [list 0 [lindex $points 0 1]]]
  foreach index $boundaries {
    set pin [lindex $points $index 0]
    set partition [owner $pin]
    set before ""
    set after ""
    foreach leaf $leaves {
      if {$leaf < $index} { set before $leaf } elseif {$after eq ""} { set after $leaf }
    }
    if {$before ne "" && [owner [lindex $points $before 0]] eq $partition} {
      set side $before
    } elseif {$after ne "" && [owner [lindex $points $after 0]] eq $partition} {
      set side $after
    } else {
      stop "$label: empty segment, no cell of $partition on the path at $pin"
    }
    lappend marks [list $index [lindex $points $side 1]]
  }
  set last [expr {[llength $points] - 1}]
  lappend marks [list $last [lindex $points $last 1]]

  set result {}
  set count [expr {[llength $marks] - 1}]
  for {set number 0} {$number < $count} {incr number} {
    lassign [lindex $marks $number] first first_time
    lassign [lindex $marks $number+1] final final_time
    set from [lindex $points $first 0]
    set to   [lindex $points $final 0]

    # Nets of the leaves, then of the partition pins at either end
    set level ""
    set nets {}
    for {set index $first} {$index <= $final} {incr index} {
      lassign [lindex $points $index] name time
      if {$time eq ""} continue
      if {$level eq ""} {
        set level [owner $name]
      } elseif {[owner $name] ne $level} {
        stop "$label: $from -> $to runs in $level and [owner $name] with no partition pin between"
      }
      # A launch register's clock pin starts the path, but its net is the clock's
      set pin [get_pins -quiet $name]
      if {$index == 0 && $pin ne "" && [get_property $pin is_register_clock]} continue
      dict set nets [leaf_net $label $name] 1
    }
    if {$level eq ""} { set level top }
    foreach index [list $first $final] {
      lassign [lindex $points $index] name time
      if {$time ne ""} continue
      set pin [get_pins $name]
      set net [expr {$level eq "top" ? [get_full_name [get_nets -of_objects $pin]] : [inner_net $pin]}]
      if {$net eq ""} { stop "$label: no net on the $level side of $name" }
      dict set nets $net 1
    }

    set length 0.0
    set layers {}
    foreach net [dict keys $nets] {
      set length [expr {$length + [net_length $net]}]
      dict for {layer value} [net_layers $net] {
        if {![dict exists $layers $layer]} { dict set layers $layer 0.0 }
        dict set layers $layer [expr {[dict get $layers $layer] + $value}]
      }
    }
    if {$length <= 0} { stop "$label: segment $from -> $to has no routed wire" }

    if {$number == 0} {
      set kind launch
    } elseif {$number == $count - 1} {
      set kind capture
    } else {
      set kind [expr {$level eq "top" ? "channel" : "feed-through"}]
    }
    lappend result [list $kind $level $from $to $length [expr {$final_time - $first_time}] [layer_mix $layers $length]]
  }
  return $result
}

set table_format "     %-8s %-12s %-13s %-12s %9s %9s  %-22s %s"
proc row {bus position kind level length delay layers ends} {
  puts [format $::table_format $bus $position $kind $level $length $delay $layers $ends]
}

# Prints one bus at one position, checking the partitions that it crosses
proc report_bus {bus partition options crossed {slack_note ""}} {
  set label "$bus $partition"
  lassign [worst_path $label $options] slack clock data
  set parts [segments $label $data]
  set seen {}
  set length 0.0
  foreach part $parts {
    lassign $part kind level from to wire delay layers
    if {$level ne "top"} { lappend seen $level }
    set length [expr {$length + $wire}]
    row $bus $partition $kind $level [format %.1f $wire] [format %.1f $delay] $layers "$from -> $to"
  }
  set delay [expr {[lindex $data end 1] - [lindex $data 0 1]}]
  set slack [expr {$slack_note eq "" ? "slack [format %.1f $slack]" : $slack_note}]
  row $bus $partition path "" [format %.1f $length] [format %.1f $delay] "" $slack
  if {$seen ne $crossed} { rule 0 "$label: crosses [join $seen {, }], the plan has [join $crossed {, }]" }
  return $clock
}

# ----------------------------------------------------------------------------
# Partition pins of every bus
# ----------------------------------------------------------------------------
# Every bit needs a cell inside the partition, and every input a driver
# outside, because an open bit would drop out of the worst path unseen.
# Inputs tied off outside are left out, and outputs may go unused.
set checked 0
set tied 0
set unused 0
foreach partition $partitions {
  foreach pattern {req_in_* req_out_* rsp_in_lanes* rsp_out_lanes* rst_n scan_en clk scan_in* scan_out*} {
    foreach pin [find_pins $partition/$pattern] {
      set name [get_full_name $pin]
      set inside 0
      set outside 0
      set tie 0
      foreach leaf [net_pins $pin] {
        if {[owner [get_full_name $leaf]] eq $partition} {
          incr inside
        } else {
          incr outside
          if {![$leaf is_top_level_port] && [string match TIE* [get_property [$leaf instance] ref_name]]} { set tie 1 }
        }
      }
      set input [expr {[get_property $pin direction] eq "input"}]
      if {$input && $tie} {
        incr tied
        continue
      }
      if {[inner_net $pin] eq ""} { stop "ports: $name is not connected inside the partition" }
      if {!$inside} { stop "ports: $name reaches no cell inside the partition" }
      if {$input && !$outside} { stop "ports: $name has no driver outside the partition" }
      if {!$input && !$outside} { incr unused }
      incr checked
    }
  }
}
puts ""
puts "     ports    $checked partition pins with cells inside, $tied inputs tied off outside, $unused outputs unused outside"

# ----------------------------------------------------------------------------
# Registers of each level
# ----------------------------------------------------------------------------
set data_pins  {}
set clock_pins {}
foreach pin [all_registers -data_pins] { dict lappend data_pins [owner [get_full_name $pin]] $pin }
foreach pin [all_registers -clock_pins] { dict lappend clock_pins [owner [get_full_name $pin]] $pin }
foreach level [concat top $partitions] {
  if {![dict exists $data_pins $level] || ![dict exists $clock_pins $level]} {
    stop "registers: none found in $level"
  }
}

puts ""
puts [format $table_format bus position segment level length delay layers "from -> to (length um, delay ps)"]

# ----------------------------------------------------------------------------
# Scan chains in shift
# ----------------------------------------------------------------------------
if {$mode eq "shift"} {
  set previous ""
  foreach partition $partitions {
    set crossed [concat $previous $partition]
    report_bus scan $partition [list -through [find_pins $partition/scan_in*]] $crossed
    set previous $partition
  }
  puts ""
  finish
}

# ----------------------------------------------------------------------------
# Request and result buses
# ----------------------------------------------------------------------------
set crossed {}
foreach partition $partitions {
  lappend crossed $partition
  report_bus request $partition \
    [list -through [find_pins $partition/req_in_*] -to [dict get $data_pins $partition]] $crossed
}

# The launch clock of each result path gives that partition's clock
set launch_clocks {}
set crossed {}
foreach partition $partitions {
  set crossed [concat $partition $crossed]
  dict set launch_clocks $partition [report_bus result $partition \
    [list -from [dict get $clock_pins $partition] -through [find_pins $partition/rsp_out_lanes*] \
          -to [dict get $data_pins top]] $crossed]
}

foreach partition $partitions {
  report_bus reset $partition [list -through [find_pins $partition/rst_n]] $partition
}

# ----------------------------------------------------------------------------
# Clock to each partition
# ----------------------------------------------------------------------------
# Insertion delay is the late arrival at the first cell past the partition's
# clock pin, along the launch clock of its worst result path. It counts from
# the clock edge, so it holds the delay of the port's driving cell.
foreach partition $partitions {
  set points [dict get $launch_clocks $partition]
  if {[lindex $points 0 0] ne "clk"} { stop "clock $partition: the launch clock does not start at port clk" }
  if {[lsearch -exact -index 0 $points $partition/clk] < 0} { stop "clock $partition: the launch clock misses $partition/clk" }
  lassign [lindex [segments "clock $partition" $points] 0] - level from to length delay layers
  if {$to ne "$partition/clk"} { stop "clock $partition: the tree from clk crosses $to first" }
  set insertion [expr {[lindex $points 0 1] + $delay}]
  row clock $partition insertion $level [format %.1f $length] [format %.1f $insertion] $layers "$from -> $to"
}

# ----------------------------------------------------------------------------
# test_mode
# ----------------------------------------------------------------------------
# test_mode selects rst_n past the core reset synchronizer, and each
# partition's rst_n is that core reset ANDed with its station. The trace
# below follows test_mode's fanout through every cell but the registers and
# cuts it at the bypass, the first net where the synchronizer's output and
# test_mode meet. Past the cut only the partitions' rst_n may be reached,
# each from the synchronizer and its own station alone.
set test_port [get_ports -quiet test_mode]
if {$test_port eq ""} { stop "netlist: no port test_mode" }
set registers {}
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }

# Breadth-first fanout of the start nets, up to the registers and without
# expanding the stop nets. Returns {parents ports cells stopped}: parents maps
# each net reached to the net before it, and ports each partition pin reached
# to the net at it.
proc trace_fanout {starts stops} {
  global registers
  set parents {}
  foreach net $starts { dict set parents [get_full_name $net] "" }
  set ports {}
  set cells {}
  set stopped 0
  set queue $starts
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net_name [get_full_name $net]
    if {[lsearch -exact $stops $net_name] >= 0} continue
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      set name [get_full_name $pin]
      if {[owner $name] ne "top"} {
        if {[$pin is_hierarchical] && [regexp {^u_subtable[0-3]/[^/]+$} $name]} { dict set ports $name $net_name }
        continue
      }
      if {[$pin is_hierarchical] || [$pin is_top_level_port]} continue
      if {[get_property $pin direction] ne "input"} continue
      set instance [get_full_name [$pin instance]]
      if {[dict exists $cells $instance]} continue
      dict set cells $instance 1
      if {[dict exists $registers $instance]} {
        incr stopped
        continue
      }
      foreach output [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next eq "" || [dict exists $parents [get_full_name $next]]} continue
        dict set parents [get_full_name $next] $net_name
        lappend queue $next
      }
    }
    $pins finish
  }
  return [list $parents $ports [expr {[dict size $cells] - $stopped}] $stopped]
}

# Registers and top-level ports in the fan-in of a net
proc fanin_ends {net} {
  global registers
  set ends {}
  set seen {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      set name [get_full_name $pin]
      if {[owner $name] ne "top" || [$pin is_hierarchical]} continue
      if {[$pin is_top_level_port]} {
        if {[get_property [get_ports $name] direction] eq "input"} { dict set ends $name 1 }
        continue
      }
      if {[get_property $pin direction] ne "output"} continue
      set instance [get_full_name [$pin instance]]
      if {[dict exists $seen $instance]} continue
      dict set seen $instance 1
      if {[dict exists $registers $instance]} {
        dict set ends $instance 1
        continue
      }
      foreach input [get_pins -quiet -of_objects [$pin instance] -filter "direction == input"] {
        set previous [get_nets -quiet -of_objects $input]
        if {$previous ne ""} { lappend queue $previous }
      }
    }
    $pins finish
  }
  return [lsort [dict keys $ends]]
}

# The bypass: first net downstream of the synchronizer that test_mode reaches
lassign [trace_fanout [list [get_nets test_mode]] {}] reach
set sync_reg [get_cells -quiet u_core_reset.stage2_reg]
if {$sync_reg eq ""} { stop "netlist: no register u_core_reset.stage2_reg" }
set bypass ""
set queue {}
set seen {}
foreach output [get_pins -of_objects $sync_reg -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $output]
  if {$net ne ""} { lappend queue $net }
}
while {$bypass eq "" && [llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set name [get_full_name $net]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  if {[dict exists $reach $name]} {
    set bypass $name
    break
  }
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[owner [get_full_name $pin]] ne "top" || [$pin is_hierarchical] || [$pin is_top_level_port]} continue
    if {[get_property $pin direction] ne "input" || [dict exists $registers [get_full_name [$pin instance]]]} continue
    foreach output [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"] {
      set next [get_nets -quiet -of_objects $output]
      if {$next ne ""} { lappend queue $next }
    }
  }
  $pins finish
}
if {$bypass eq ""} { stop "test_mode: it meets the core reset synchronizer's output nowhere" }

# Up to the bypass, no partition
lassign [trace_fanout [list [get_nets test_mode]] [list $bypass]] - before cells stopped
puts ""
rule [expr {![dict size $before]}] [format "test_mode reaches %s ahead of the core reset bypass (%s): %d cells, %d registers where it stops" \
  [expr {[dict size $before] ? [join [lrange [lsort [dict keys $before]] 0 2] {, }] : "no partition"}] \
  $bypass $cells $stopped]

# Past the bypass, each partition's rst_n and nothing else
lassign [trace_fanout [list [get_nets $bypass]] {}] - after cells stopped
set expected [lmap partition $partitions { string cat $partition/rst_n }]
set others {}
foreach port [lsort [dict keys $after]] {
  if {$port ni $expected} { lappend others $port }
}
set missing {}
foreach port $expected {
  if {![dict exists $after $port]} { lappend missing $port }
}
rule [expr {![llength $others] && ![llength $missing]}] [format "core reset bypass reaches %s%s: %d cells, %d registers where it stops" \
  [expr {[llength $others] ? "also [join [lrange $others 0 2] {, }]" : "the partitions' rst_n alone"}] \
  [expr {[llength $missing] ? ", not [join $missing {, }]" : ""}] $cells $stopped]

# Each partition's rst_n from the synchronizer and its own station
puts [format $table_format bus position segment level length delay layers "from -> to (length um)"]
foreach partition $partitions {
  set index [string index $partition end]
  set net [get_nets -of_objects [get_pins $partition/rst_n]]
  set ends [lmap end [fanin_ends $net] { string map {\\ {}} $end }]
  set stations [lsearch -all -inline -regexp $ends {part_rst_n\[[0-9]+\]_reg$}]
  set sources [lsort [lsearch -all -inline -not -regexp $ends {part_rst_n\[[0-9]+\]_reg$}]]
  set own [expr {$stations eq [list "part_rst_n\[$index\]_reg"]}]
  rule [expr {$own && $sources eq [lsort {rst_n test_mode u_core_reset.stage2_reg}]}] \
    [format "%s/rst_n from %s" $partition [join [concat $stations $sources] {, }]]

  # Routed nets from the pin to the partition's rst_n
  set path {}
  set name [get_full_name $net]
  while {$name ne ""} {
    set path [linsert $path 0 $name]
    if {![dict exists $reach $name]} { stop "test_mode: no way to $partition/rst_n" }
    set name [dict get $reach $name]
  }
  if {[lsearch -exact $path $bypass] < 0} { stop "test_mode: the way to $partition/rst_n misses the bypass" }
  set length 0.0
  set layers {}
  foreach name $path {
    set length [expr {$length + [net_length $name]}]
    dict for {layer value} [net_layers $name] {
      if {![dict exists $layers $layer]} { dict set layers $layer 0.0 }
      dict set layers $layer [expr {[dict get $layers $layer] + $value}]
    }
  }
  row test_mode $partition path top [format %.1f $length] static [layer_mix $layers $length] \
    "test_mode -> $bypass -> $partition/rst_n, [llength $path] nets"
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# scan_en is held by case analysis and has no input delay in either mode.
# The case is lifted here and the port timed from a zero input delay on clk,
# so these rows give delays and lengths but no slack. Kept last because it
# changes the mode.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]
puts ""
foreach partition $partitions {
  report_bus scan_en $partition [list -through [find_pins $partition/scan_en]] $partition "no slack, zero input delay"
}

puts ""
finish
