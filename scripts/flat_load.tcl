# ----------------------------------------------------------------------------
# flat_load.tcl : both levels read flat into one sta session
# ----------------------------------------------------------------------------
# Sourced by flat_timing.tcl and clock_tree.tcl. Settings come from the
# environment:
#   FLAT_CORNER      slow, typical or fast
#   FLAT_MODE        func or shift
#   FLAT_ENGINE      netlist of fse_engine, FLAT_ENGINE.spef beside it unless
#   FLAT_SUBTABLE    netlist of fse_subtable      FLAT_*_SPEF is given
#   FLAT_PARASITICS  how the SPEF was made, for the report
#   FLAT_SDC         constraints of the top (constraints/fse_engine.sdc)

set partitions {u_subtable0 u_subtable1 u_subtable2 u_subtable3}
set failures   0

proc rule {passed text} {
  global failures
  if {!$passed} { incr failures }
  puts "[expr {$passed ? {    } : {FAIL}}] $text"
}

proc stop {text} {
  global check_name
  puts "FAIL $text"
  puts "$check_name: FAIL"
  exit 1
}

proc finish {} {
  global check_name failures
  puts "$check_name: [expr {$failures ? {FAIL} : {PASS}}]"
  exit [expr {$failures ? 1 : 0}]
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { stop "input: $name is not set" }
  return $default
}

proc input_file {path} {
  if {![file isfile $path] || [file size $path] == 0} { stop "input: no file $path" }
  return $path
}

# Seconds from the timer's API to ps
proc ps {seconds} { return [expr {$seconds * 1e12}] }

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set corner [setting FLAT_CORNER]
set mode   [setting FLAT_MODE]
if {$corner ni {slow typical fast}} { stop "input: FLAT_CORNER is $corner, not slow, typical or fast" }
if {$mode ni {func shift}} { stop "input: FLAT_MODE is $mode, not func or shift" }

set engine_netlist   [input_file [setting FLAT_ENGINE]]
set subtable_netlist [input_file [setting FLAT_SUBTABLE]]
set engine_spef      [input_file [setting FLAT_ENGINE_SPEF [file rootname $engine_netlist].spef]]
set subtable_spef    [input_file [setting FLAT_SUBTABLE_SPEF [file rootname $subtable_netlist].spef]]
set sdc_file         [input_file [setting FLAT_SDC constraints/fse_engine.sdc]]
set parasitics       [setting FLAT_PARASITICS "as read from the SPEF"]

# ----------------------------------------------------------------------------
# Cells at one corner
# ----------------------------------------------------------------------------
# The SRAM has a typical view only. It is read at every corner, and the
# SDC's 10% derate on it stands in for the missing views.
set process  [dict get {slow SS typical TT fast FF} $corner]
set lib_dir  [file join [setting PLATFORM_DIR] lib NLDM]
set libs     {}
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    lappend libs [input_file $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release]
  }
}
lappend libs [input_file $lib_dir/fakeram_256x128.lib]
foreach lib $libs { read_liberty $lib }

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
read_verilog $engine_netlist
read_verilog $subtable_netlist
if {[catch {link_design fse_engine} message]} { stop "link: $message" }

foreach partition $partitions {
  set instance [get_cells -quiet $partition]
  if {$instance eq "" || [get_property $instance ref_name] ne "fse_subtable"} {
    stop "link: $partition is not an fse_subtable"
  }
}

if {[catch {read_spef $engine_spef} message]} { stop "parasitics: $engine_spef: $message" }
foreach partition $partitions {
  if {[catch {read_spef -path $partition $subtable_spef} message]} {
    stop "parasitics: $subtable_spef at $partition: $message"
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::SIGNOFF_MODE     $mode
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]

puts "corner $corner ($process cells, SRAM typical view), mode $mode"
puts "netlists $engine_netlist, $subtable_netlist"
puts "parasitics $parasitics: $engine_spef, $subtable_spef for each partition"

# ----------------------------------------------------------------------------
# Shared queries
# ----------------------------------------------------------------------------
# Leaf pins on the net at a partition's port, across both levels
proc net_pins {port_pin} {
  set found {}
  set net [get_nets -quiet -of_objects $port_pin]
  # A top-level port gives no net this way: take the net of its name
  if {$net eq "" || $net eq "NULL"} { set net [get_nets -quiet [get_full_name $port_pin]] }
  if {$net eq "" || $net eq "NULL"} { return {} }
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_hierarchical]} { lappend found $pin }
  }
  $pins finish
  return $found
}

# The partition (u_subtableN) that holds a leaf name, or "top"
proc owner {name} {
  if {[regexp {^(u_subtable[0-3])/} $name -> partition]} { return $partition }
  return top
}

# Midway between early and late clock arrival at a clock pin, in ps
proc clock_arrival {pin} {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  # A clock stopped by case analysis leaves no arrival, or an infinite one
  foreach value [list $late $early] {
    if {![string is double -strict $value] || abs($value) > 1e6} { return "" }
  }
  return [expr {($late + $early) / 2.0}]
}

# ----------------------------------------------------------------------------
# Clock gates in shift
# ----------------------------------------------------------------------------
# With SE held at 1 the timer takes the ICG's conditional CLK to GCLK arc,
# which has no rising edge, and every register behind a gate loses its
# clock. The case on scan_en is moved onto every pin that it reaches through
# buffers and inverters, except the gates' SE pins. A gate with SE free
# passes its clock, as the silicon does with SE at 1.
if {$mode eq "shift"} {
  set scan_enable [get_ports scan_en]
  unset_case_analysis $scan_enable
  set held  0
  set gates 0
  set queue [list [list [get_nets [get_full_name $scan_enable]] 1]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net value
    set queue [lrange $queue 1 end]
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_hierarchical] || [$pin is_top_level_port]} continue
      if {[get_property $pin direction] ne "input"} continue
      set cell [get_property [$pin instance] ref_name]
      if {[regexp {^(BUF|HB|INV)} $cell]} {
        set output [get_pins -of_objects [$pin instance] -filter "direction == output"]
        set level [expr {[string match INV* $cell] ? 1 - $value : $value}]
        lappend queue [list [get_nets -of_objects $output] $level]
      } elseif {[string match ICG* $cell]} {
        incr gates
      } else {
        set_case_analysis $value $pin
        incr held
      }
    }
    $pins finish
  }
  if {!$held} { stop "constraints: scan_en reaches no pin through its buffers" }
  puts "scan_en held on $held pins through its buffers, SE left free on $gates clock gates"
}
