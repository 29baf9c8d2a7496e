# ----------------------------------------------------------------------------
# scan.tcl : scan flop swap and stitching by location
# ----------------------------------------------------------------------------

# Every flop of the given masters becomes the scan flop, with its SE pin on
# the enable port. D, CLK and QN keep their nets and the instance its name.
proc swap_scan_flops {flop_masters scan_master enable_port} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $scan_master]
  if {$master eq "NULL"} { error "swap_scan_flops: no master $scan_master" }
  set enable [[$block findBTerm $enable_port] getNet]

  set swapped 0
  foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {[lsearch -exact $flop_masters $old_master] < 0} continue

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set connections [[$iterm getMTerm] getName] $net
      }
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $connections { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $enable
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan setOrient $orient
      $scan setLocation {*}$location
      $scan setPlacementStatus $status
    }
    incr swapped
  }
  return $swapped
}

# Scan flops in chain order: the flops are split at the median height into
# one chain a band, and each chain snakes from west to east in columns.
proc scan_chain_order {scan_master chains column_width} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_master} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set flops [lsort -real -index 2 $flops]
  set size [expr {int(ceil(double([llength $flops]) / $chains))}]

  set order {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    set keyed {}
    foreach flop $members {
      lassign $flop inst x y
      set column [expr {int($x / $column_width)}]
      set rise [expr {$column % 2 ? -$y : $y}]
      lappend keyed [list $inst $column $rise]
    }
    set sorted [lsort -real -index 2 $keyed]
    lappend order [lmap flop [lsort -integer -index 1 $sorted] { lindex $flop 0 }]
  }
  return $order
}

# Chain k runs from scan_in[k] through its flops to scan_out[k]. QN feeds
# the next SI, so the shifted data inverts at every flop.
proc stitch_scan_chains {scan_master chains column_width in_port out_port} {
  set block [ord::get_db_block]
  set lengths {}
  set chain 0
  foreach members [scan_chain_order $scan_master $chains $column_width] {
    set source [[$block findBTerm "${in_port}\[$chain\]"] getNet]
    foreach inst $members {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $source
      set source [[$inst findITerm QN] getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
        [$inst findITerm QN] connect $source
      }
    }

    # The port's tie cell gives way to the last flop's output
    set out [$block findBTerm "${out_port}\[$chain\]"]
    set old [$out getNet]
    $out disconnect
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
    }
    odb::dbNet_destroy $old
    $out connect $source
    lappend lengths [llength $members]
    incr chain
  }
  return $lengths
}
