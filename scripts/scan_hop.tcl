# ----------------------------------------------------------------------------
# scan_hop.tcl : proof of the func cut on the far scan hop
# ----------------------------------------------------------------------------
# The func mode cuts setup through u_subtable3/scan_out (constraints, scan
# hop back from the far partition). The cut holds when every scan flop that
# the hop reaches, through buffers and inverters only, reads its SI pin at
# no time in func: its SE pin must be a constant 0 under the mode's case
# analysis.

set check_name scan_hop
source [file join [file dirname [info script]] flat_load.tcl]
if {$mode ne "func"} { stop "input: the proof is made in the func mode, not $mode" }

# ----------------------------------------------------------------------------
# Flops that the hop reaches
# ----------------------------------------------------------------------------
set heads {}
set queue {}
set queue [get_pins {u_subtable3/scan_out[*]}]
if {![llength $queue]} { stop "netlist: no u_subtable3/scan_out pins" }
set seen {}
while {[llength $queue]} {
  set driver [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set name [get_full_name $driver]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  foreach pin [net_pins $driver] {
    if {[owner [get_full_name $pin]] eq "u_subtable3"} continue
    if {[$pin is_top_level_port]} { stop "netlist: the hop reaches the port [get_full_name $pin]" }
    if {[get_property $pin direction] ne "input"} continue
    set cell [get_property [$pin instance] ref_name]
    if {[regexp {^(BUF|HB|INV)} $cell]} {
      lappend queue [get_pins -of_objects [$pin instance] -filter "direction == output"]
    } elseif {[string match SDF* $cell] && [get_property $pin lib_pin_name] eq "SI"} {
      lappend heads [$pin instance]
    } else {
      stop "netlist: the hop reaches [get_full_name $pin] ($cell), not a scan input"
    }
  }
}
if {![llength $heads]} { stop "netlist: the hop from u_subtable3 reaches no scan flop" }

# ----------------------------------------------------------------------------
# Scan enable of each
# ----------------------------------------------------------------------------
foreach head $heads {
  set enable [get_pins [get_full_name $head]/SE]
  set value [sta::pin_sim_logic_value $enable]
  rule [expr {$value eq "0"}] "[get_full_name $enable] is $value in func"
}
puts "scan_hop: [llength $heads] scan flops reached from u_subtable3/scan_out"
finish
