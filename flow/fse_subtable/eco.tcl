# ----------------------------------------------------------------------------
# eco.tcl : fse_subtable timing ECO on the routed database
# ----------------------------------------------------------------------------
# Setup and hold repair on extracted parasitics of the routed block. The
# cells already placed are locked while the new and resized ones are
# legalized, the wires of every net whose pins changed are taken out, and
# the router then routes those nets alone.
source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_SETTINGS)

set out $::env(STAGE_DIR)
load_checkpoint [file join $out routed.odb] 1
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# The extraction reaches the timer only through a SPEF, read at each corner
proc extracted_timing {name} {
  global platform_dir out
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  write_spef [file join $out $name.spef]
  foreach corner [dict keys $::env(FLOW_CORNERS)] {
    read_spef -corner $corner [file join $out $name.spef]
  }
}

extracted_timing eco_before
stage_report eco_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin

# New and resized cells
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $changed] new or resized cells"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Nets whose pins changed lose their wires and are routed again
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set nets [$net getName] $net }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $nets] nets to route again"
connect_supplies
global_route -end_incremental

detailed_route -output_drc [file join $out eco_drc.rpt] -or_seed 1 -verbose 1 \
  -droute_end_iter $eco_route_end_iteration
set handle [open [file join $out eco_drc.rpt]]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "eco: $violations violations after detailed routing"

write_db [file join $out eco.odb]
extracted_timing eco
stage_report eco
