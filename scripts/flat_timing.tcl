# ----------------------------------------------------------------------------
# flat_timing.tcl : flat timing of the buses between levels
# ----------------------------------------------------------------------------
# sta -exit scripts/flat_timing.tcl, with the settings of flat_load.tcl.
# Every bus that crosses between the top and a partition copy is timed
# flat, one line per bus and position, and exits non-zero on a violation.

set check_name flat_timing
source [file join [file dirname [info script]] flat_load.tcl]

# ----------------------------------------------------------------------------
# Registers of each level
# ----------------------------------------------------------------------------
set data_pins  {}
set clock_pins {}
foreach pin [all_registers -data_pins] {
  dict lappend data_pins [owner [get_full_name $pin]] $pin
}
foreach pin [all_registers -clock_pins] {
  dict lappend clock_pins [owner [get_full_name $pin]] $pin
}
foreach level [concat top $partitions] {
  if {![dict exists $data_pins $level] || ![dict exists $clock_pins $level]} {
    stop "registers: none found in $level"
  }
}

# ----------------------------------------------------------------------------
# Buses
# ----------------------------------------------------------------------------
# {name partition required-modes path-options}. A request is timed from the
# launch register through the feed-throughs to the partition's input
# register, and a result lane from the partition's result register to the
# top's capture register.
set buses {}
foreach partition $partitions {
  lappend buses [list request $partition {func} \
    [list -through [get_pins $partition/req_in_*] -to [dict get $data_pins $partition]] \
    [get_pins $partition/req_in_*]]
}
foreach partition $partitions {
  lappend buses [list result $partition {func} \
    [list -from [dict get $clock_pins $partition] -through [get_pins $partition/rsp_out_lanes*] \
          -to [dict get $data_pins top]] \
    [get_pins $partition/rsp_out_lanes*]]
}
foreach partition $partitions {
  lappend buses [list reset $partition {func shift} \
    [list -through [get_pins $partition/rst_n]] [get_pins $partition/rst_n]]
}
foreach partition $partitions {
  lappend buses [list scan $partition {shift} \
    [list -through [get_pins $partition/scan_in*]] [get_pins $partition/scan_in*]]
}

# Worst slack as {slack start end}, or {} where no path is constrained
proc worst {options delay} {
  set best {}
  foreach end [find_timing_paths {*}$options -path_delay $delay -group_path_count 1 \
                 -endpoint_path_count 1] {
    if {[$end is_unconstrained]} continue
    set slack [ps [$end slack]]
    if {$best ne "" && $slack >= [lindex $best 0]} continue
    # The path's pins run from the end back to the clock source: the start is
    # the last one off the clock network (a register output or a port)
    set start ""
    foreach pin [[$end path] pins] {
      if {![sta::is_clock $pin]} { set start [get_full_name $pin] }
    }
    set best [list $slack $start [get_full_name [$end pin]]]
  }
  return $best
}

# ----------------------------------------------------------------------------
# Electrical limits
# ----------------------------------------------------------------------------
# Leaf pins on each bus net, keyed by bus and position
set bus_of_pin {}
foreach bus $buses {
  lassign $bus name partition - - ports
  foreach port $ports {
    foreach pin [net_pins $port] { dict set bus_of_pin [get_full_name $pin] "$name $partition" }
  }
}

sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set text [sta::redirect_string_end]

set violations {}
set section ""
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line eq "" || [string match ---* $line] || [regexp {^Pin\s+Limit\s} $line]} continue
  if {[regexp {^max (slew|capacitance|fanout)$} $line -> section]} continue
  if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)$} $line \
          -> pin limit value slack state]} {
    stop "limits: unparsed line '$line'"
  }
  if {$section eq ""} { stop "limits: a row before any section: '$line'" }
  if {$state ne "VIOLATED" || ![dict exists $bus_of_pin $pin]} continue
  dict lappend violations "[dict get $bus_of_pin $pin] $section" "$pin $value/$limit"
}

# ----------------------------------------------------------------------------
# Parasitics of the bus nets
# ----------------------------------------------------------------------------
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set unannotated 0
foreach line [split $text \n] {
  set pin [lindex [string trim $line] 0]
  if {$pin ne "" && [dict exists $bus_of_pin $pin]} {
    incr unannotated
    if {$unannotated <= 5} { puts "     unannotated bus net at $pin" }
  }
}
rule [expr {$unannotated == 0}] "parasitics: $unannotated bus drivers without parasitics"

# ----------------------------------------------------------------------------
# One line per bus and position
# ----------------------------------------------------------------------------
puts ""
puts [format "     %-8s %-12s %9s %9s %6s %6s %6s  %s" bus position setup hold slew cap fanout "worst setup path"]
foreach bus $buses {
  lassign $bus name partition required options
  set setup [worst $options max]
  set hold  [worst $options min]

  if {$setup eq "" && $hold eq ""} {
    set needed [expr {$mode in $required}]
    rule [expr {!$needed}] [format "%-8s %-12s no constrained path in %s%s" $name $partition $mode \
      [expr {$needed ? "" : ", as expected"}]]
    continue
  }

  set counts {}
  foreach section {slew capacitance fanout} {
    set key "$name $partition $section"
    lappend counts [expr {[dict exists $violations $key] ? [llength [dict get $violations $key]] : 0}]
  }
  set setup_slack [expr {$setup eq "" ? "-" : [format %.1f [lindex $setup 0]]}]
  set hold_slack  [expr {$hold  eq "" ? "-" : [format %.1f [lindex $hold 0]]}]
  set passed [expr {($setup eq "" || [lindex $setup 0] >= 0) && ($hold eq "" || [lindex $hold 0] >= 0)
                    && [tcl::mathop::+ {*}$counts] == 0}]
  set route [expr {$setup eq "" ? "" : "[lindex $setup 1] -> [lindex $setup 2]"}]
  rule $passed [format "%-8s %-12s %9s %9s %6d %6d %6d  %s" $name $partition $setup_slack $hold_slack \
    {*}$counts $route]
  foreach section {slew capacitance fanout} {
    set key "$name $partition $section"
    if {[dict exists $violations $key]} {
      foreach item [lrange [dict get $violations $key] 0 2] { puts "       $section $item" }
    }
  }
}

# ----------------------------------------------------------------------------
# Partition ports against their budgets
# ----------------------------------------------------------------------------
# Arrivals are taken at the port's cell inside the partition and count from
# the mean clock arrival at that copy's registers, as the budgets do. These
# lines are for rebudgeting and never fail the check: the slacks above do.
if {$mode eq "func"} {
  set period [get_property [get_clocks clk] period]
  set setup_uncertainty 25.0
  # {group ports direction budget floor}, read from the partition's sign-off
  # configuration so that the lines follow its budgets. Lane 0 of
  # rsp_out_lanes (bits 0 to 30) is the partition's own result, lanes 1 to 3
  # pass through. The floor is the budget's minimum: an input's -min delay,
  # or the time an output stays after the edge (the negated -min output
  # delay).
  set budget_file [input_file [setting FLAT_BUDGETS signoff/fse_subtable.toml]]
  set entries {}
  set handle [open $budget_file]
  while {[gets $handle line] >= 0} {
    if {[string trim $line] eq {[[timing.port]]}} {
      lappend entries {}
    } elseif {[llength $entries] && [regexp {^name\s*=} $line]} {
      lset entries end [list [regexp -all -inline {"[^"]+"} $line]]
    } elseif {[llength $entries] && [regexp {^(input|output)_ns\s*=\s*\[\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} \
                                      $line -> direction low high]} {
      lset entries end [list [lindex $entries end 0] $direction $low $high]
    }
  }
  close $handle
  set budgets {}
  foreach {group pattern key} {
    req_in      req_in_*       {"req_in_*"}
    req_out     req_out_*      {"req_out_*"}
    rsp_in      rsp_in_lanes*  {"rsp_in_lanes*"}
    rsp_out/0   rsp_out_lanes* {"rsp_out_lanes[0]"}
    rsp_out/1-3 rsp_out_lanes* {"rsp_out_lanes*"}
    rst_n       rst_n          {"rst_n"}
  } {
    set found {}
    foreach entry $entries {
      lassign $entry names direction low high
      if {$key in $names && $direction ne ""} { set found [list $direction $low $high] }
    }
    if {$found eq ""} { stop "budgets: no port budget for $key in $budget_file" }
    lassign $found direction low high
    set floor [expr {$direction eq "input" ? $low * 1000.0 : -$low * 1000.0}]
    lappend budgets $group $pattern $direction [expr {$high * 1000.0}] $floor
  }
  puts ""
  puts "     port budgets from $budget_file"
  set lane_width 31

  puts ""
  puts [format "     %-12s %-12s %9s %9s %9s %9s" position port late limit early floor]
  foreach partition $partitions {
    set means {}
    foreach pin [dict get $clock_pins $partition] {
      set arrival [clock_arrival $pin]
      if {$arrival ne ""} { lappend means $arrival }
    }
    set reference [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]

    foreach {group pattern direction budget hold_floor} $budgets {
      set ports {}
      foreach port [get_pins $partition/$pattern] {
        set bit 0
        regexp {\[([0-9]+)\]$} [get_full_name $port] -> bit
        if {$group eq "rsp_out/0" && $bit >= $lane_width} continue
        if {$group eq "rsp_out/1-3" && $bit < $lane_width} continue
        lappend ports $port
      }
      set late {}
      set early {}
      foreach port $ports {
        foreach pin [net_pins $port] {
          if {[owner [get_full_name $pin]] ne $partition} continue
          if {[get_property $pin direction] ne $direction} continue
          foreach edge {rise fall} {
            set value [get_property $pin arrival_max_$edge]
            if {$value ne "" && abs($value) < 1e6} { lappend late $value }
            set value [get_property $pin arrival_min_$edge]
            if {$value ne "" && abs($value) < 1e6} { lappend early $value }
          }
        }
      }
      set limit [expr {$direction eq "input" ? $budget : $period - $setup_uncertainty - $budget}]
      if {![llength $late]} {
        puts [format "     %-12s %-12s %9s %9.1f %9s %9.1f  no arrival inside (wire feed-through or tied lane)" \
          $partition $group - $limit - $hold_floor]
        continue
      }
      set late  [expr {[tcl::mathfunc::max {*}$late] - $reference}]
      set early [expr {[tcl::mathfunc::min {*}$early] - $reference}]
      set note [expr {$late > $limit ? "  over" : ""}][expr {$early < $hold_floor ? "  under" : ""}]
      puts [format "     %-12s %-12s %9.1f %9.1f %9.1f %9.1f%s" $partition $group $late $limit \
        $early $hold_floor $note]
    }
  }
} else {
  puts ""
  puts "     port budgets: section 8 budgets hold in func only, none printed in $mode"
}

puts ""
finish
