# ----------------------------------------------------------------------------
# cts.tcl : fse_subtable clock tree and repair on the built tree
# ----------------------------------------------------------------------------
source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_SETTINGS)

load_checkpoint [file join $::env(STAGE_DIR) placed.odb]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well apart from the registers. Their clock pins are taken off the net
# here and hung on the nearest leaf of the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks [list $pin [$pin getNet]]
  $pin disconnect
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -repair_clock_nets

# Leaf nets of the ungated tree: buffer outputs that reach register clock
# pins without passing a clock gate
proc ungated_leaves {net} {
  set leaves {}
  set drives_register 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match CKINV* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set leaves [concat $leaves [ungated_leaves [$output getNet]]]
        }
      }
    } elseif {[string match SDF* $master]} {
      set drives_register 1
    }
  }
  if {$drives_register} { lappend leaves $net }
  return $leaves
}

# Each SRAM gets a leaf buffer of its own, driven from the same net as the
# nearest register leaf, so that its 25 fF clock pin loads no register leaf.
set dbu [$block getDbUnitsPerMicron]
set leaves [ungated_leaves [[$block findBTerm clk] getNet]]
set leaf_master [[ord::get_db] findMaster [lindex $cts_buffers 1]]
set index 0
foreach entry $sram_clocks {
  lassign $entry pin root
  lassign [$pin getAvgXY] found px py
  set best ""
  foreach leaf $leaves {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found dx dy
    set distance [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "cts: no register leaf for [[$pin getInst] getName]" }

  set parent [[[$best getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create $block $leaf_master "clkbuf_sram_$index"]
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $px [expr {$py - 2 * $dbu}]
  $buffer setPlacementStatus PLACED
  puts "cts: [[$pin getInst] getName] on clkbuf_sram_$index beside [[$best getInst] getName]"
  incr index
}
detailed_placement

# ----------------------------------------------------------------------------
# Repair on the built tree
# ----------------------------------------------------------------------------
# Port budgets follow the tree, so the constraints are read again
read_constraints 1
estimate_parasitics -placement
report_clock_skew -setup

repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
connect_supplies

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
estimate_parasitics -placement
write_db [file join $::env(STAGE_DIR) cts.odb]
stage_report cts
