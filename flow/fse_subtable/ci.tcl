# ----------------------------------------------------------------------------
# ci.tcl : fse_subtable flow through global placement, with checks
# ----------------------------------------------------------------------------
source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_SETTINGS)

load_checkpoint [file join $::env(STAGE_DIR) pdn.odb]
source [file join [file dirname [info script]] global_place.tcl]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set setup_file [file join $::env(STAGE_DIR) ci_check_setup.txt]
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
  -no_output_delay -multiple_clock -loops -generated_clocks > $setup_file
set handle [open $setup_file]
set findings [string trim [read $handle]]
close $handle
if {$findings ne ""} { lappend failures "check_setup: $findings" }

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set site [expr {round($site_width * $dbu)}]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "$name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { lappend failures "$name is outside the core" }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend failures "$name is off the manufacturing grid" }
  if {([$box xMin] - [$core xMin]) % $site} { lappend failures "$name is off the site grid" }
  foreach other $boxes {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name $box]
}
puts "ci: [llength $boxes] macros checked"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} { lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply" }
    }
  }
}
if {$open_pins} { lappend failures "$open_pins supply pins unconnected" }
# Cells are not legal yet, so the grid is checked without them
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
stage_report ci
foreach failure $failures { puts "ci: FAIL $failure" }
if {[llength $failures]} { error "ci: [llength $failures] checks failed" }
puts "ci: PASS"
