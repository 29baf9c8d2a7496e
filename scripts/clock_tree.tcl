# ----------------------------------------------------------------------------
# clock_tree.tcl : clock insertion, bus skew and slew across levels
# ----------------------------------------------------------------------------
# sta -exit scripts/clock_tree.tcl, with the settings of flat_load.tcl.

set check_name clock_tree
source [file join [file dirname [info script]] flat_load.tcl]

set skew_limit 20.0
set default_slew_limit 60.0

# ----------------------------------------------------------------------------
# Clock-path transition limit
# ----------------------------------------------------------------------------
# The limit is read back from the constraints as the timer holds them.
set written [file join [setting FLAT_WORK /tmp] clock_tree_$corner.$mode.[pid].sdc]
write_sdc -no_timestamp $written
set handle [open $written]
set slew_limit ""
foreach line [split [read $handle] \n] {
  if {![string match set_max_transition* $line] || ![string match *-clock_path* $line]} continue
  if {![regexp {\s(-?[0-9]+(?:\.[0-9]+)?)\s+\[} $line -> value]} { stop "limits: unparsed line '$line'" }
  if {$slew_limit eq "" || $value < $slew_limit} { set slew_limit $value }
}
close $handle
file delete $written

if {$slew_limit ne ""} {
  set judge_slew 1
  puts "clock-path transition limit [format %.1f $slew_limit] ps, from the constraints"
} else {
  set slew_limit $default_slew_limit
  set judge_slew [expr {$corner eq "typical"}]
  puts "no clock-path transition limit in the constraints: the sign-off's $slew_limit ps at the typical corner applies[expr {$judge_slew ? "" : ", so slews are not judged at $corner"}]"
}

# ----------------------------------------------------------------------------
# Tree from every clock source
# ----------------------------------------------------------------------------
# Walks each net from its driver to the leaf loads. A load that is a register
# or SRAM clock pin is a sink, and a gate, buffer or mux on the clock network
# is passed through to its outputs.
proc is_sram {pin} {
  return [expr {[get_property [$pin instance] ref_name] eq "fakeram_256x128"}]
}

set tree_pins {}
set sinks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  set queue {}
  foreach source $sources { lappend queue $source }
  while {[llength $queue]} {
    set driver [lindex $queue 0]
    set queue [lrange $queue 1 end]
    dict set tree_pins [get_full_name $driver] $driver
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} continue
    foreach load [net_pins $driver] {
      set label [get_full_name $load]
      if {[dict exists $tree_pins $label] || [$load is_top_level_port]} continue
      if {[get_property $load direction] ne "input"} continue
      if {![sta::is_clock $load]} continue
      dict set tree_pins $label $load
      if {[get_property $load is_register_clock] || [is_sram $load]} {
        dict set sinks $label [list $name $load]
        continue
      }
      foreach output [get_pins -of_objects [$load instance]] {
        if {[get_property $output direction] eq "output" && [sta::is_clock $output]
            && ![dict exists $tree_pins [get_full_name $output]]} {
          lappend queue $output
        }
      }
    }
  }
}
if {![dict size $sinks]} { stop "tree: no register or SRAM clock pin reached from any clock" }

# ----------------------------------------------------------------------------
# Insertion delay by level
# ----------------------------------------------------------------------------
set latency {}
set groups {}
set stopped {}
dict for {label item} $sinks {
  lassign $item clock pin
  set arrival [clock_arrival $pin]
  if {$arrival eq ""} {
    dict lappend stopped [owner $label] $label
    continue
  }
  dict set latency $label $arrival
  set kind [expr {[is_sram $pin] ? "sram" : "register"}]
  dict lappend groups [list [owner $label] $clock $kind] $arrival
}

puts ""
puts [format "     %-12s %-5s %-9s %6s %9s %9s %9s %9s" level clock sinks count min mean max spread]
foreach key [lsort [dict keys $groups]] {
  set values [dict get $groups $key]
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "     %-12s %-5s %-9s %6d %9.1f %9.1f %9.1f %9.1f" {*}$key [llength $values] $low $mean $high \
    [expr {$high - $low}]]
}
# A clock pin without a clock escapes the skew and slew below
dict for {level labels} $stopped {
  rule 0 [format "%-12s %d clock pins get no clock in %s, for example %s" $level [llength $labels] $mode \
    [lindex $labels 0]]
}
foreach partition $partitions {
  if {![dict exists $groups [list $partition clk register]]} { rule 0 "tree: no register of $partition on clk" }
}

# ----------------------------------------------------------------------------
# Skew across every bus segment
# ----------------------------------------------------------------------------
# The two ends are the registers that the flat paths of the segment join:
# every endpoint's worst path gives its launch and capture clock pins.
proc clock_pin_of {pin} {
  foreach other [get_pins -of_objects [$pin instance]] {
    if {[get_property $other is_register_clock]} { return [get_full_name $other] }
  }
  return ""
}

proc segment_ends {options} {
  set launch {}
  set capture {}
  foreach end [find_timing_paths {*}$options -path_delay max -group_path_count 100000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[$end is_unconstrained]} continue
    set start ""
    foreach pin [[$end path] pins] {
      if {![sta::is_clock $pin]} { set start $pin }
    }
    set from [expr {$start eq "" ? "" : [clock_pin_of $start]}]
    set to [clock_pin_of [$end pin]]
    if {$from ne ""} { dict set launch $from 1 }
    if {$to ne ""} { dict set capture $to 1 }
  }
  return [list [dict keys $launch] [dict keys $capture]]
}

set data_pins {}
set clock_pins {}
foreach pin [all_registers -data_pins] { dict lappend data_pins [owner [get_full_name $pin]] $pin }
foreach pin [all_registers -clock_pins] { dict lappend clock_pins [owner [get_full_name $pin]] $pin }

set segments {}
foreach partition $partitions {
  lappend segments [list request $partition \
    [list -through [get_pins $partition/req_in_*] -to [dict get $data_pins $partition]]]
  lappend segments [list result $partition \
    [list -from [dict get $clock_pins $partition] -through [get_pins $partition/rsp_out_lanes*] \
          -to [dict get $data_pins top]]]
}

set judge_skew [expr {$corner eq "slow"}]
puts ""
puts "bus skew, held within $skew_limit ps at the slow corner[expr {$judge_skew ? "" : " (reported only at $corner)"}]"
puts [format "     %-8s %-12s %7s %7s %9s %9s %9s %9s %9s" bus position launch capture "launch" "" capture "" skew]
puts [format "     %-8s %-12s %7s %7s %9s %9s %9s %9s %9s" "" "" count count min max min max ""]
foreach segment $segments {
  lassign $segment name partition options
  lassign [segment_ends $options] launch capture
  if {![llength $launch] || ![llength $capture]} {
    rule [expr {$mode ne "func"}] [format "%-8s %-12s no constrained path in %s" $name $partition $mode]
    continue
  }
  set early {}
  foreach pin $launch {
    if {![dict exists $latency $pin]} { stop "skew: $pin is not a sink of the tree" }
    lappend early [dict get $latency $pin]
  }
  set late {}
  foreach pin $capture {
    if {![dict exists $latency $pin]} { stop "skew: $pin is not a sink of the tree" }
    lappend late [dict get $latency $pin]
  }
  set launch_min  [tcl::mathfunc::min {*}$early]
  set launch_max  [tcl::mathfunc::max {*}$early]
  set capture_min [tcl::mathfunc::min {*}$late]
  set capture_max [tcl::mathfunc::max {*}$late]
  set skew [expr {max(abs($capture_max - $launch_min), abs($launch_max - $capture_min))}]
  rule [expr {!$judge_skew || $skew <= $skew_limit}] [format "%-8s %-12s %7d %7d %9.1f %9.1f %9.1f %9.1f %9.1f" \
    $name $partition [llength $launch] [llength $capture] $launch_min $launch_max $capture_min $capture_max $skew]
}

# ----------------------------------------------------------------------------
# Slew at every pin of the tree
# ----------------------------------------------------------------------------
set worst {}
dict for {label pin} $tree_pins {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} { stop "slew: none at $label" }
  set level [owner $label]
  if {![dict exists $worst $level] || $slew > [lindex [dict get $worst $level] 0]} {
    dict set worst $level [list $slew $label]
  }
  if {$slew > $slew_limit} { dict lappend over $level "$label [format %.1f $slew]" }
}

puts ""
puts "clock slew at [dict size $tree_pins] pins of the tree, limit $slew_limit ps[expr {$judge_slew ? "" : " (not judged at $corner)"}]"
puts [format "     %-12s %9s %6s  %s" level worst over "worst pin"]
foreach level [concat top $partitions] {
  if {![dict exists $worst $level]} { rule 0 "slew: no tree pin in $level"; continue }
  lassign [dict get $worst $level] slew label
  set count [expr {[info exists over] && [dict exists $over $level] ? [llength [dict get $over $level]] : 0}]
  rule [expr {!$judge_slew || $count == 0}] [format "%-12s %9.1f %6d  %s" $level $slew $count $label]
  if {$judge_slew && $count} {
    foreach item [lrange [dict get $over $level] 0 2] { puts "       $item" }
  }
}

puts ""
finish
