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

# Liberty, one corner and one input edge a session: with several corners
# loaded, every view gets the slow clock-to-output. The constraints leave
# out set_driving_cell, which write_timing_model would count into every arc.
# It times each input arc at one input transition, so the stage writes a view
# at each of VIEW_SLEWS and view_slew.py merges them into tables on the
# input edge. An ideal edge gave 24.9 ps less than flat timing through
# u_subtable0's input buffer on run E30d.
set corner  $::env(VIEW_CORNER)
set slew    $::env(VIEW_SLEW)
set process [dict get {slow SS typical TT fast FF SS SS TT TT FF FF} $corner]
read_platform [list $corner $process]
read_db [file join $out final.odb]
set ::sdc_no_driving_cell 1
read_constraints 1 0
read_spef [file join $out final.spef]
set_input_transition $slew [delete_from_list [all_inputs] [get_ports clk]]
write_timing_model -library_name ${design}_$corner -cell_name $design \
  [file join $out ${design}_${corner}_edge$slew.lib]
if {$slew != 0} { exit }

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
