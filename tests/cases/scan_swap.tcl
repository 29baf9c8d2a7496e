# ----------------------------------------------------------------------------
# scan_swap.tcl : database copy with two chains' first SI pins swapped
# ----------------------------------------------------------------------------
read_db $::env(CASE_IN)
source [file join [file dirname [info script]] .. .. scripts scan_trace.tcl]
set block [ord::get_db_block]

# First flop of chains 0 and 1
set heads {}
foreach chain {0 1} {
  array unset visited
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set targets [chain_targets $net 0 visited]
  lassign [lindex $targets 0] kind flop
  if {[llength $targets] != 1 || $kind ne "flop"} { error "scan_swap: chain $chain starts on no flop" }
  lappend heads $flop
}

lassign $heads first second
set first_si [$first findITerm SI]
set second_si [$second findITerm SI]
set first_net [$first_si getNet]
set second_net [$second_si getNet]
$first_si disconnect
$second_si disconnect
$first_si connect $second_net
$second_si connect $first_net
puts "scan_swap: SI of [plain [$first getName]] and [plain [$second getName]] swapped"

write_db $::env(CASE_OUT)
