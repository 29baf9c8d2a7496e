# ----------------------------------------------------------------------------
# estimate_vs_extraction.tcl : wire delay of sampled nets, estimated or extracted
# ----------------------------------------------------------------------------
# Writes, for every seventh signal net of three pins or more (clock nets and
# nets of macros left out), the number of loads and the wire delay in ps from
# the driver to its latest load at SS, rising. With MODE=est the parasitics
# are the global-route estimate of DB (grouted.odb); otherwise they are read
# from SPEF. Comparing both files net by net gives the estimate's error.
#   ENGINE_* as for the flow's stages, DB (name in ENGINE_BUILD), MODE, SPEF, OUT
# Used for run E19's record (runs/fse_engine_19_route.rst, section 6).
source $::env(ENGINE_FLOW)/settings.tcl
source $::env(ENGINE_FLOW)/load.tcl
engine_read_checkpoint $::env(DB)
engine_set_rc
engine_read_sdc 1
if {$::env(MODE) eq "est"} {
  estimate_parasitics -global_routing
} else {
  foreach corner {slow fast} { read_spef -corner $corner $::env(SPEF) }
}
set block [ord::get_db_block]
set out [open $::env(OUT) w]
set n 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[string match *clk* $name]} continue
  set iterms [$net getITerms]
  if {[llength $iterms] < 3} continue
  incr n
  if {$n % 7 != 0} continue
  set drv ""
  set loads {}
  foreach it $iterms {
    set inst [$it getInst]
    if {[[$inst getMaster] isBlock]} { set drv ""; set loads {}; break }
    set pname "[$inst getName]/[[$it getMTerm] getName]"
    if {[$it isOutputSignal]} { set drv $pname } elseif {[$it isInputSignal]} { lappend loads $pname }
  }
  if {$drv eq "" || ![llength $loads]} continue
  set dp [get_pins -quiet $drv]
  if {$dp eq ""} continue
  set da [get_property $dp arrival_max_rise]
  if {$da eq "" || abs($da) > 1e6} continue
  set worst -1e9
  foreach l $loads {
    set lp [get_pins -quiet $l]
    if {$lp eq ""} continue
    set la [get_property $lp arrival_max_rise]
    if {$la eq "" || abs($la) > 1e6} continue
    set w [expr {$la - $da}]
    if {$w > $worst} { set worst $w }
  }
  if {$worst > -1e8} { puts $out "$name [llength $loads] [format %.2f $worst]" }
}
close $out
