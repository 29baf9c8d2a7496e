# ----------------------------------------------------------------------------
# final.tcl : fse_subtable fill, final views and GDS
# ----------------------------------------------------------------------------
source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_SETTINGS)

load_checkpoint [file join $::env(STAGE_DIR) patched.odb] 1
set out $::env(STAGE_DIR)
set design $::env(DESIGN_NAME)
set block [ord::get_db_block]

# The trim stage's swaps, on the patched database as the router left it
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
}
source [file join [file dirname [info script]] swaps.tcl]
apply_swaps [file join $out trim.swaps]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill only: decap cells added after routing can break spacing to the
# wires above them.
set fill_cells {}
foreach vt $::env(VT_LIST) {
  set tag [string map {VT {}} $vt]
  foreach cell {FILLERxp5 FILLER} { lappend fill_cells ${cell}_ASAP7_75t_$tag }
}
filler_placement $fill_cells
connect_supplies
check_placement

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Database and DEF go out before extraction, which drops the router's patches
write_db [file join $out final.odb]
write_def [file join $out final.def]
write_verilog [file join $out final.v]
write_verilog -include_pwr_gnd [file join $out final_pg.v]

extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $out final.spef]
foreach corner [dict keys $::env(FLOW_CORNERS)] {
  read_spef -corner $corner [file join $out final.spef]
}

# Port budgets from the register nearest the mean on the extracted wires,
# as in the ECO stage
read_constraints 1
set_propagated_clock [all_clocks]
stage_report final
