# ----------------------------------------------------------------------------
# flat_estimate.tcl : netlist and estimated SPEF of a placed level
# ----------------------------------------------------------------------------
# openroad -exit scripts/flat_estimate.tcl, with FLAT_DB naming a placed or
# CTS database and FLAT_OUT the file stem for OUT.v and OUT.spef.

foreach name {FLAT_DB FLAT_OUT PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL estimate: $name is not set"
    exit 1
  }
}
set database $::env(FLAT_DB)
set stem     $::env(FLAT_OUT)
if {![file isfile $database]} {
  puts "FAIL estimate: no database $database"
  exit 1
}

# ----------------------------------------------------------------------------
# Database and cells
# ----------------------------------------------------------------------------
set lib_dir [file join $::env(PLATFORM_DIR) lib NLDM]
read_db $database
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_$release
  }
}
read_liberty $lib_dir/fakeram_256x128.lib

set block    [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} {
  puts "FAIL estimate: $unplaced instances of [$block getName] are not placed in $database"
  exit 1
}

# ----------------------------------------------------------------------------
# Parasitics from placement
# ----------------------------------------------------------------------------
# M8 and M9 carry power only and have no resistance in the kit
source [file join $::env(PLATFORM_DIR) setRC.tcl]
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
# Clock wires as both levels' flows estimate them. The platform's clock
# figure (51 ohm/um) put u_subtable3's tap 200 ps late on the 700 um trunk.
set_wire_rc -clock -layer M5

file mkdir [file dirname $stem]
estimate_parasitics -placement -spef_file $stem.spef
write_verilog $stem.v

puts "estimate [$block getName]: $stem.v and $stem.spef from $database"
