# ----------------------------------------------------------------------------
# scan_dump.tcl : netlist and traced chains of a stitched database
# ----------------------------------------------------------------------------
# openroad -exit scripts/scan_dump.tcl, with CHECK_DB, CHECK_NETLIST and
# CHECK_CHAINS. The chain file has one line a chain:
#   chain K end PORT parity P flops N segments {INSTANCE/BIT ...} problem {TEXT}

foreach name {CHECK_DB CHECK_NETLIST CHECK_CHAINS} {
  if {![info exists ::env($name)]} { error "scan_dump: $name is not set" }
}
read_db $::env(CHECK_DB)
source [file join [file dirname [info script]] scan_trace.tcl]
set block [ord::get_db_block]

write_verilog $::env(CHECK_NETLIST)

set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan [[$inst getMaster] getName]]} { incr scan_flops }
}

set handle [open $::env(CHECK_CHAINS) w]
puts $handle "design [$block getName] scan_flops $scan_flops"
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  lassign [trace_chain $chain] elements end parity problem
  set flops [llength [lsearch -all -index 0 $elements flop]]
  set segments [lmap element [lsearch -all -inline -index 0 $elements segment] { lindex $element 1 }]
  puts $handle [list chain $chain end $end parity $parity flops $flops segments $segments problem $problem]
}
close $handle
puts "scan_dump: [$block getName], $chain chains, $scan_flops scan flops"
