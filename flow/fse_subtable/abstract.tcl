# ----------------------------------------------------------------------------
# abstract.tcl : fse_subtable LEF and Liberty views of the routed block
# ----------------------------------------------------------------------------
source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_SETTINGS)

set out    $::env(STAGE_DIR)
set design $::env(DESIGN_NAME)

# Early LEF from the floorplan and grid, which lets the top start
if {[info exists ::env(ABSTRACT_EARLY)]} {
  read_platform $::env(FLOW_CORNERS)
  read_db [file join $out pdn.odb]
  write_abstract_lef -bloat_occupied_layers [file join $out ${design}_floorplan.lef]
  exit
}

# LEF
if {![info exists ::env(VIEW_CORNER)]} {
  read_platform $::env(FLOW_CORNERS)
  read_db [file join $out final.odb]
  write_abstract_lef -bloat_occupied_layers [file join $out $design.lef]
  exit
}

# Liberty, one corner a session: with several loaded, every view gets the slow
# clock-to-output. The constraints leave out set_driving_cell, which
# write_timing_model would count into every arc.
set corner  $::env(VIEW_CORNER)
set process [dict get {slow SS typical TT fast FF SS SS TT TT FF FF} $corner]
read_platform [list $corner $process]
read_db [file join $out final.odb]
set ::sdc_no_driving_cell 1
read_constraints 1 0
read_spef [file join $out final.spef]
write_timing_model -library_name ${design}_$corner -cell_name $design \
  [file join $out ${design}_$corner.lib]
