# ----------------------------------------------------------------------------
# cts.tcl : fse_subtable clock tree and repair on the built tree
# ----------------------------------------------------------------------------
source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_SETTINGS)

load_checkpoint [file join $::env(STAGE_DIR) placed.odb]
set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_balance.tcl]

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
# Clock gates
# ----------------------------------------------------------------------------
# Synthesis maps every gate to ICGx1. Its weak output made the gated
# subtrees 18 to 72 ps later on global routes than the placement estimate
# had them, against 37 ps for the free tree (run S10's tree); ICGx4 kept
# them within 30 ps of the free tree.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^ICGx1_(ASAP7_75t_.*)$} $master -> suffix]} {
    $inst swapMaster [[ord::get_db] findMaster "${gate_master}_$suffix"]
  }
}
detailed_placement

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets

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

# ----------------------------------------------------------------------------
# Registers on inner tree nets
# ----------------------------------------------------------------------------
# The builder can hang a register on a net that also drives clock buffers:
# flow[18] of pair 1 sat on a 336 um net and saw 104 ps of clock slew at TT
# (run S08). Such registers get a leaf buffer of their own at their centre.
proc is_dummy_load {inst} { return [string match clkload* [$inst getName]] }
proc register_sinks {net} {
  set registers {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      lappend registers $iterm
    } elseif {![is_dummy_load $inst]} {
      incr buffers
    }
  }
  return [list $registers $buffers]
}
set stray_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lassign [register_sinks $net] registers buffers
  if {!$buffers || ![llength $registers]} continue
  lassign [iterm_centre $registers] cx cy
  set pins {}
  foreach iterm $registers { lappend pins [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/CLK] }
  insert_buffer -buffer_cell [lindex $cts_buffers 0] -load_pins $pins \
    -location [list [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]] \
    -buffer_name "clkbuf_stray_$stray_buffers"
  puts "cts: [llength $registers] registers on inner net [$net getName] get a leaf buffer"
  incr stray_buffers
}
foreach inst [$block getInsts] {
  if {[string match clkbuf_stray_* [$inst getName]]} { [[$inst findITerm Y] getNet] setSigType CLOCK }
}

# ----------------------------------------------------------------------------
# Leaf buffers beside their registers
# ----------------------------------------------------------------------------
# A leaf of channel registers had its buffer legalized below the SRAM row,
# 40 um from its sinks, and gave 145 ps of clock slew at TT (run S06); one
# whose net also fed a dummy load of the builder stayed 37 um away and gave
# 126 ps (run S08). Each leaf buffer whose registers' centre lies farther
# than this goes there with its dummy loads, and the legalizer puts them on
# the nearest free sites.
set leaf_moves 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [is_dummy_load $inst]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  lassign [register_sinks [$output getNet]] registers buffers
  if {$buffers || ![llength $registers]} continue
  lassign [iterm_centre $registers] cx cy
  lassign [$inst getLocation] bx by
  if {abs($cx - $bx) + abs($cy - $by) > $leaf_move_um * $dbu} {
    $inst setLocation $cx $cy
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && [is_dummy_load [$iterm getInst]]} { [$iterm getInst] setLocation $cx $cy }
    }
    incr leaf_moves
  }
}
puts "cts: $leaf_moves leaf buffers moved beside their registers"
detailed_placement

# A moved leaf buffer hangs on a long wire from its parent: its input saw
# 246 ps of slew at TT in flat timing (run E12 with S11), against the 60 ps
# that the clock-tree check holds every tree pin to. Long clock wires get
# repeaters. The command's own length, from the Liberty's 320 ps, was 173 um
# and added none (run S12).
estimate_parasitics -placement
repair_clock_nets -max_wire_length $clock_wire_um
detailed_placement

# ----------------------------------------------------------------------------
# Gated branches and port registers
# ----------------------------------------------------------------------------
set_propagated_clock [all_clocks]
balance_clock placement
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
