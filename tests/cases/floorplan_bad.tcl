# ----------------------------------------------------------------------------
# floorplan_bad.tcl : partition copy with a turned SRAM and north pin
# ----------------------------------------------------------------------------
read_db $::env(CASE_IN)
set block [ord::get_db_block]

# First SRAM of the row to R0
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend srams $inst }
}
set sram [lindex [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $srams] 0]
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setPlacementStatus FIRM
puts "case: [$sram getName] turned to R0"

# scan_en to the north edge
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
place_pin -pin_name scan_en -layer M5 -location [list 100.0 [expr {double([$die yMax]) / $dbu}]] \
  -pin_size {0.024 0.216} -force_to_die_boundary
puts "case: scan_en moved to the north edge"

write_db $::env(CASE_OUT)
