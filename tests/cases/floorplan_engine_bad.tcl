# ----------------------------------------------------------------------------
# floorplan_engine_bad.tcl : top copy with a wide channel and east pin
# ----------------------------------------------------------------------------
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# u_subtable3 4 um further east, which widens its channel past 12 um
set part [$block findInst u_subtable3]
lassign [$part getLocation] x y
$part setPlacementStatus PLACED
$part setLocation [expr {$x + 4 * $dbu}] $y
$part setPlacementStatus FIRM
puts "case: u_subtable3 moved 4 um east"

# lkp_valid to the east edge
set die [$block getDieArea]
place_pin -pin_name lkp_valid -layer M4 -location [list [expr {double([$die xMax]) / $dbu}] 80.0] \
  -pin_size {0.216 0.024} -force_to_die_boundary
puts "case: lkp_valid moved to the east edge"

write_db $::env(CASE_OUT)
