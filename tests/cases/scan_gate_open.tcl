# ----------------------------------------------------------------------------
# scan_gate_open.tcl : database copy with one clock gate's SE unconnected
# ----------------------------------------------------------------------------
read_db $::env(CASE_IN)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} break
}
[$inst findITerm SE] disconnect
puts "scan_gate_open: SE of [string map {\\ {}} [$inst getName]] unconnected"

write_db $::env(CASE_OUT)
