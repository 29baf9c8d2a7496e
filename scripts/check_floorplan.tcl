# ----------------------------------------------------------------------------
# check_floorplan.tcl : floorplan, pin, scan and layer rules
# ----------------------------------------------------------------------------
# openroad -exit scripts/check_floorplan.tcl, with CHECK_DB naming the
# database. The rules follow the design's name.

set failures 0

proc rule {name passed detail} {
  global failures
  puts [format "%-4s %-20s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} { incr failures }
}

proc finish {} {
  global failures design
  if {$failures} {
    puts "check_floorplan $design: FAIL ($failures rules)"
    exit 1
  }
  puts "check_floorplan $design: PASS"
  exit 0
}

# Any Tcl error is a failed check, not a crash that make could misread
proc guarded {name body} {
  if {[catch {uplevel 1 $body} message]} {
    rule $name 0 "could not be checked: $message"
  }
}

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  set design "(none)"
  rule database 0 "no database: set CHECK_DB to an existing .odb"
  finish
}
read_db $::env(CHECK_DB)
source [file join [file dirname [info script]] scan_trace.tcl]

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$block getDbUnitsPerMicron]
set design [$block getName]
set die    [$block getDieArea]
set core   [$block getCoreArea]
puts "check_floorplan $design: $::env(CHECK_DB)"

proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# ============================================================================
# Plan figures
# ============================================================================
set sram_master      fakeram_256x128
set part_master      fse_subtable
set site_width       0.054
set pair_channel     6.0
set max_channel      12.0
set partition_size   {162.0 150.0}
set size_tolerance   0.02
set utilization_goal {54.0 3.0}

switch -- $design {
  fse_subtable {
    set chains     2
    set top_layer  M6
    set sram_count 8
  }
  fse_engine {
    set chains     8
    set top_layer  M7
    set sram_count 8
  }
  default {
    rule design 0 "no rules for a design named $design"
    finish
  }
}

# ============================================================================
# Common queries
# ============================================================================
proc macros_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  return [lsort -command by_x $found]
}

proc by_x {a b} {
  return [expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}]
}

# Edge, layer and position along the edge of every box of a pin
proc pin_spots {bterm} {
  global die
  set spots {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] == [$die xMin]} {
        set edge west
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
      } else {
        set edge inside
      }
      set along [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
      lappend spots [list $edge $layer $along]
    }
  }
  return $spots
}

# Which edge and layers a pin belongs on: {edge layers} or {} when no group
# of the level names it
proc pin_group {name} {
  foreach {pattern edge layers} $::pin_groups {
    if {[regexp $pattern $name]} { return [list $edge $layers] }
  }
  return {}
}

# M4 pins of an SRAM lie on the block's M4 tracks
proc off_track_pins {inst} {
  set layer [$::tech findLayer M4]
  set grid [$::block findTrackGrid $layer]
  lassign [$grid getGridPatternY 0] origin count step
  set off {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($centre - $origin) % $step} { lappend off [[$iterm getMTerm] getName] }
  }
  return $off
}

# ============================================================================
# Outline
# ============================================================================
set die_width  [um [expr {[$die xMax] - [$die xMin]}]]
set die_height [um [expr {[$die yMax] - [$die yMin]}]]
set aspect     [expr {$die_width / $die_height}]

guarded outline {
  set detail [format "die %.2f x %.2f um, aspect %.2f" $die_width $die_height $aspect]
  if {$design eq "fse_subtable"} {
    lassign $partition_size width height
    set passed [expr {abs($die_width - $width) <= $size_tolerance * $width &&
                      abs($die_height - $height) <= $size_tolerance * $height}]
    rule outline $passed "$detail (plan about $width x $height um)"
  } else {
    rule outline 1 $detail
  }
}

# ============================================================================
# Partitions of the top
# ============================================================================
if {$design eq "fse_engine"} {
  set partitions [macros_of $part_master]
  set part_names [lmap inst $partitions { plain [$inst getName] }]
  # The top's own region ends at the first partition
  set region_east [expr {[llength $partitions] ? [[[lindex $partitions 0] getBBox] xMin] : [$die xMax]}]
  guarded partitions {
    set expected {u_subtable0 u_subtable1 u_subtable2 u_subtable3}
    set orients [lsort -unique [lmap inst $partitions { $inst getOrient }]]
    set rows [lsort -unique [lmap inst $partitions { [$inst getBBox] yMin }]]
    set passed [expr {$part_names eq $expected && $orients eq "R0" && [llength $rows] == 1}]
    rule partitions $passed "west to east: $part_names, orientation $orients, [llength $rows] row(s)"
  }

  guarded channels {
    set widths {}
    foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
      lappend widths [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    }
    set south [um [expr {[[[lindex $partitions 0] getBBox] yMin] - [$die yMin]}]]
    set passed [expr {[llength $widths] == 3 && $south >= 0 && $south <= $max_channel}]
    foreach width $widths {
      if {$width <= 0 || $width > $max_channel} { set passed 0 }
    }
    rule channels $passed [format "between partitions %s um, south %.2f um (at most %.0f um)" \
      [join [lmap width $widths { format %.2f $width }] {, }] $south $max_channel]
  }
}

# ============================================================================
# SRAMs
# ============================================================================
guarded srams {
  set srams [macros_of $sram_master]
  set count [llength $srams]
  rule "sram count" [expr {$count == $sram_count}] "$count $sram_master (plan $sram_count)"

  # Row along the north edge: of the core in a partition, of the die at the top
  if {$design eq "fse_subtable"} {
    set north [$core yMax]
    set west_limit [$core xMin]
    set east_limit [$core xMax]
    set slack 0
  } else {
    set north [$die yMax]
    set west_limit [$die xMin]
    set east_limit $region_east
    set slack [dbu 0.1]
  }
  set outside {}
  foreach inst $srams {
    set box [$inst getBBox]
    if {$north - [$box yMax] > $slack || [$box yMax] > $north ||
        [$box xMin] < $west_limit || [$box xMax] > $east_limit} {
      lappend outside [plain [$inst getName]]
    }
  }
  rule "sram row" [expr {$count > 0 && ![llength $outside]}] \
    [expr {[llength $outside] ? "off the north row: [join $outside {, }]" :
           "$count flush with the north edge, within x [format %.2f [um $west_limit]] to [format %.2f [um $east_limit]] um"}]

  # Facing pairs, west R180 and east MX, with their channel
  set faults {}
  set gaps {}
  if {$count % 2} { lappend faults "odd count" }
  for {set index 0} {$index + 1 < $count} {incr index 2} {
    set west [lindex $srams $index]
    set east [lindex $srams [expr {$index + 1}]]
    if {[$west getOrient] ne "R180"} { lappend faults "[plain [$west getName]] is [$west getOrient], not R180" }
    if {[$east getOrient] ne "MX"} { lappend faults "[plain [$east getName]] is [$east getOrient], not MX" }
    set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    lappend gaps [format %.3f $gap]
    if {$design eq "fse_subtable" && ($gap < $pair_channel - 1e-6 || $gap > $pair_channel + $site_width + 1e-6)} {
      lappend faults "pair [expr {$index / 2}] channel $gap um"
    }
    if {$gap <= 0} { lappend faults "pair [expr {$index / 2}] overlaps" }
  }
  rule "sram pairs" [expr {$count > 0 && ![llength $faults]}] \
    [expr {[llength $faults] ? [join $faults {; }] : "R180 and MX facing, channels $gaps um"}]

  # Sites in x in a partition, M4 tracks for the pins at both levels
  set faults {}
  set grid [$tech getManufacturingGrid]
  foreach inst $srams {
    set name [plain [$inst getName]]
    set box [$inst getBBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "$name off the manufacturing grid" }
    if {$design eq "fse_subtable" && ([$box xMin] - [$core xMin]) % [dbu $site_width]} {
      lappend faults "$name off the site grid"
    }
    set off [off_track_pins $inst]
    if {[llength $off]} { lappend faults "$name has [llength $off] pins off the M4 tracks" }
  }
  rule "sram grid" [expr {$count > 0 && ![llength $faults]}] \
    [expr {[llength $faults] ? [join $faults {; }] :
           $design eq "fse_subtable" ? "on the site grid, signal pins on M4 tracks" : "signal pins on M4 tracks"}]
}

# ============================================================================
# Pins
# ============================================================================
if {$design eq "fse_subtable"} {
  set pin_groups {
    {^(req_in_|rsp_out_lanes)} west  {M4 M6}
    {^(req_out_|rsp_in_lanes)} east  {M4 M6}
    {^(clk|rst_n|scan_en|scan_in\[|scan_out\[)} south {M5}
  }
} else {
  set pin_groups {
    {^(lkp_|res_)} west {}
    {^(upd_|sts_|pclk$|presetn$|paddr|psel$|penable$|pwrite$|pwdata|prdata|pready$|pslverr$|clk$|rst_n$|scan_en$|test_mode$|scan_in\[|scan_out\[)} south {}
  }
}

guarded "pin sides" {
  set faults {}
  set tally {}
  set heights {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [plain [$bterm getName]]
    set spots [pin_spots $bterm]
    set group [pin_group $name]
    if {![llength $spots]} { lappend faults "$name has no shape"; continue }
    if {![llength $group]} { lappend faults "$name belongs to no pin group"; continue }
    lassign $group edge layers
    foreach spot $spots {
      lassign $spot spot_edge layer along
      if {$spot_edge ne $edge} { lappend faults "$name on the $spot_edge edge, not $edge" }
      if {[llength $layers] && $layer ni $layers} { lappend faults "$name on $layer, not [join $layers { or }]" }
      # South pins of the top stay within its own region
      if {$design eq "fse_engine" && $edge eq "south" && $along >= $region_east} {
        lappend faults "$name east of the top's region"
      }
      dict set heights $name $along
    }
    dict incr tally $edge
  }
  set summary [join [lmap {edge count} $tally { format "%s %d" $edge $count }] {, }]
  rule "pin sides" [expr {![llength $faults]}] \
    [expr {[llength $faults] ? "[llength $faults] faults: [join [lrange $faults 0 4] {; }]" : $summary}]
}

if {$design eq "fse_subtable"} {
  guarded "pin heights" {
    set faults {}
    set pairs 0
    dict for {name along} $heights {
      if {![regexp {^(req_out_|rsp_in_lanes)} $name]} continue
      set partner [string map {req_out_ req_in_ rsp_in_lanes rsp_out_lanes} $name]
      incr pairs
      if {![dict exists $heights $partner]} {
        lappend faults "$name has no partner $partner"
      } elseif {[dict get $heights $partner] != $along} {
        lappend faults [format "%s at %.3f um, %s at %.3f um" $name [um $along] $partner [um [dict get $heights $partner]]]
      }
    }
    rule "pin heights" [expr {$pairs > 0 && ![llength $faults]}] \
      [expr {[llength $faults] ? "[llength $faults] faults: [join [lrange $faults 0 4] {; }]" : "$pairs east pins level with their west partners"}]
  }

  # Bus widths at WAYS = 8
  guarded "bus widths" {
    set widths {}
    foreach name [dict keys $heights] {
      if {[regexp {^(req_in|req_out|rsp_in|rsp_out)_} $name -> bus]} { dict incr widths $bus }
    }
    set expected {req_in 168 req_out 159 rsp_out 124 rsp_in 93}
    set passed 1
    foreach {bus width} $expected {
      if {![dict exists $widths $bus] || [dict get $widths $bus] != $width} { set passed 0 }
    }
    rule "bus widths" $passed "pins: [join [lmap {bus width} $widths { format {%s %d} $bus $width }] {, }] (plan [join [lmap {bus width} $expected { format {%s %d} $bus $width }] {, }])"
  }
}

# ============================================================================
# Descriptor bands on M6
# ============================================================================
# A third of the partition's height H, across the whole width of the level:
# one band of H/9 centred at H/6, over the logic and the pins, and six of
# H/27 centred at 63.96 + (2k + 1) x 7 um above the partition's base, one in
# each sixth of its 84 um SRAM row.
guarded "m6 bands" {
  if {$design eq "fse_subtable"} {
    set base [$die yMin]
    set height [expr {[$die yMax] - [$die yMin]}]
  } else {
    set base [[lindex $partitions 0] getBBox]
    set base [$base yMin]
    set height [[[lindex $partitions 0] getMaster] getHeight]
  }
  set bands [list [list [expr {round($base + $height / 6.0 - $height / 18.0)}] \
                       [expr {round($base + $height / 6.0 + $height / 18.0)}]]]
  set row_bottom [expr {63.96 * [$block getDbUnitsPerMicron]}]
  set sixth [expr {7.0 * [$block getDbUnitsPerMicron]}]
  foreach k {0 1 2 3 4 5} {
    set centre [expr {$base + $row_bottom + (2 * $k + 1) * $sixth}]
    lappend bands [list [expr {round($centre - $height / 54.0)}] [expr {round($centre + $height / 54.0)}]]
  }

  set m6 [$tech findLayer M6]
  set faults {}
  foreach band $bands {
    lassign $band low high
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] ne $m6} continue
      if {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax] &&
          [$box yMin] <= $low + 2 && [$box yMax] >= $high - 2} { set covered 1 }
    }
    if {!$covered} { lappend faults [format "no M6 blockage over %.3f to %.3f um" [um $low] [um $high]] }
  }

  # Supply wires and vias that touch M6
  set intruders 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          if {[$via getTopLayer] ne $m6 && [$via getBottomLayer] ne $m6} continue
        } elseif {[$box getTechLayer] ne $m6} {
          continue
        }
        foreach band $bands {
          lassign $band low high
          if {[$box yMax] > $low && [$box yMin] < $high} { incr intruders }
        }
      }
    }
  }
  if {$intruders} { lappend faults "$intruders special wire shapes on M6 in the bands" }

  set pins_in_bands {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $m6} continue
        foreach band $bands {
          lassign $band low high
          if {[$box yMax] > $low && [$box yMin] < $high} { lappend pins_in_bands [plain [$bterm getName]] }
        }
      }
    }
  }
  if {[llength $pins_in_bands]} { lappend faults "M6 pins in the bands: [join [lrange $pins_in_bands 0 4] {, }]" }

  set spans [join [lmap band $bands { format "%.2f-%.2f" [um [lindex $band 0]] [um [lindex $band 1]] }] {, }]
  rule "m6 bands" [expr {![llength $faults]}] \
    [expr {[llength $faults] ? [join $faults {; }] : "blocked and clear at y $spans um"}]
}

# ============================================================================
# Utilization
# ============================================================================
# Standard cells, taps and macros over the core, without fill and decap. It
# is held to the plan once the outline is frozen.
if {$design eq "fse_subtable"} {
  guarded utilization {
    set used 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
      set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    set area [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin])}]
    set percent [expr {100.0 * $used / $area}]
    lassign $utilization_goal goal band
    set frozen [expr {[info exists ::env(OUTLINE_FROZEN)] && $::env(OUTLINE_FROZEN) eq "1"}]
    if {$frozen} {
      rule utilization [expr {abs($percent - $goal) <= $band}] \
        [format "%.1f%% (plan %.0f%% +/- %.0f points, outline frozen)" $percent $goal $band]
    } else {
      rule utilization 1 [format "%.1f%% (plan %.0f%%, not held until the outline is frozen)" $percent $goal]
    }
  }
}

# ============================================================================
# Scan
# ============================================================================
# The four flops of the two reset synchronizers keep their asynchronous reset
proc scan_exempt {name} {
  return [expr {$::design eq "fse_engine" && [regexp {^u_(core|apb)_reset\.stage[12]_reg$} $name]}]
}

guarded "scan flops" {
  set plain_flops {}
  set exempt 0
  set scan_total 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![is_storage $master]} continue
    if {[is_scan $master]} { incr scan_total; continue }
    if {[scan_exempt [plain [$inst getName]]]} { incr exempt; continue }
    lappend plain_flops "[plain [$inst getName]] ($master)"
  }
  set detail "$scan_total scan flops"
  if {$design eq "fse_engine"} { append detail ", $exempt reset synchronizer flops left out" }
  if {[llength $plain_flops]} {
    set detail "[llength $plain_flops] flops without scan: [join [lrange $plain_flops 0 4] {, }]"
  }
  rule "scan flops" [expr {$scan_total > 0 && ![llength $plain_flops]}] $detail
}

guarded "scan chains" {
  set faults {}
  set lengths {}
  set mixed {}
  set chain_clocks {}
  set on_chain 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [trace_chain $chain] elements end parity problem
    set flops [llength [lsearch -all -index 0 $elements flop]]
    incr on_chain $flops
    lappend lengths $flops
    if {$problem ne ""} { lappend faults "chain $chain $problem" }
    if {$problem eq "" && $end ne "scan_out\[$chain\]"} { lappend faults "chain $chain ends on $end" }

    set clocks [lsort -unique [lmap element $elements { lindex $element 2 }]]
    foreach clock $clocks {
      if {[string index $clock 0] eq "?"} { lappend faults "chain $chain clock unknown: [string range $clock 1 end]" }
    }
    if {[llength $clocks] > 1} { lappend mixed "chain $chain: [join $clocks {, }]" }
    # Chains 0 to 6 of the top are core chains, chain 7 the APB chain
    if {$design eq "fse_engine" && [llength $clocks] == 1} {
      set wanted [expr {$chain == 7 ? "pclk" : "clk"}]
      if {$clocks ne $wanted} { lappend mixed "chain $chain on $clocks, not $wanted" }
    }
    lappend chain_clocks $clocks
    set chain_elements($chain) $elements
  }
  if {$on_chain != $scan_total} { lappend faults "[expr {$scan_total - $on_chain}] scan flops on no chain" }
  rule "scan chains" [expr {![llength $faults]}] \
    [expr {[llength $faults] ? [join [lrange $faults 0 4] {; }] : "$chains chains from scan_in to scan_out, own flops [join $lengths {, }]"}]
  rule "chain clocks" [expr {![llength $mixed] && ![llength $faults]}] \
    [expr {[llength $mixed] ? "mixed: [join $mixed {; }]" : [llength $faults] ? "not decided while a chain is broken" :
           "one clock a chain: [join [lmap clocks $chain_clocks { join $clocks }] {, }]"}]
  set chains_traced [expr {![llength $faults]}]
}

if {$design eq "fse_engine"} {
  guarded "chain order" {
    set faults {}
    foreach chain {0 1} {
      set segments [lmap element [lrange $chain_elements($chain) 0 3] { lindex $element 1 }]
      set expected [lmap part {0 1 2 3} { format "u_subtable%d/%d" $part $chain }]
      if {$segments ne $expected} { lappend faults "chain $chain starts with $segments" }
    }
    for {set chain 0} {$chain < $chains} {incr chain} {
      set last [lindex $chain_elements($chain) end 1]
      if {[regexp {_(sync|reset)\.stage1_reg$} $last]} { lappend faults "chain $chain ends on $last" }
    }
    if {!$chains_traced} { lappend faults "not decided while a chain is broken" }
    rule "chain order" [expr {![llength $faults]}] \
      [expr {[llength $faults] ? [join $faults {; }] : "chains 0 and 1 cross the partitions west to east, no chain ends on a synchronizer's first stage"}]
  }
}

# ============================================================================
# Routing layers in the flow
# ============================================================================
# Every routing layer setting of the level's flow scripts, evaluated with its
# settings file, stays at or below the level's top layer.
guarded "routing layers" {
  set flow_dir [expr {[info exists ::env(CHECK_FLOW_DIR)] ? $::env(CHECK_FLOW_DIR) : "flow/$design"}]
  set settings [file join $flow_dir settings.tcl]
  if {![info exists ::env(PLATFORM_DIR)]} { set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7 }
  set reader [interp create]
  $reader eval [list source $settings]

  set found {}
  set highest 0
  foreach script [lsort [glob -nocomplain [file join $flow_dir *.tcl]]] {
    set handle [open $script]
    set text [string map {"\\\n" " "} [read $handle]]
    close $handle
    foreach line [split $text \n] {
      if {[regexp {^\s*#} $line]} continue
      set options [regexp -all -inline {(-signal|-clock|-\w+_routing_layer)\s+(\[[^\]]*\]|\S+)} $line]
      foreach {- option value} $options {
        if {$option in {-signal -clock} && ![string match *set_routing_layers* $line]} continue
        set resolved [$reader eval [list subst $value]]
        lappend found "[string trimleft $option -] $resolved"
        foreach {- number} [regexp -all -inline {\mM([0-9])\M} $resolved] {
          if {$number > $highest} { set highest $number }
        }
      }
    }
  }
  interp delete $reader

  set limit [string range $top_layer 1 end]
  if {![llength $found]} {
    rule "routing layers" 0 "no set_routing_layers in $flow_dir"
  } else {
    rule "routing layers" [expr {$highest >= 1 && $highest <= $limit}] \
      "highest M$highest, plan M1 to $top_layer: [join [lsort -unique $found] {, }]"
  }
}

finish
