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

# Mean clock latency of the block's registers, from its clock pin. The port
# budgets count from it, and the block's port registers are held near it;
# the Liberty's clock tree path is the latest register's, 66 ps later at
# the slow corner on run S08. The top balances its trunk on this figure.
set_propagated_clock [all_clocks]
lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
set handle [open [file join $out ${design}_$corner.clock] w]
puts $handle "# fse_subtable mean clock latency at the $corner corner, written by abstract.tcl"
puts $handle [format "mean_latency_ps %.1f" [expr {[dict get $clock_means $corner] * 1e12}]]
puts $handle "clock_pins [dict size $clock_pins]"
close $handle
