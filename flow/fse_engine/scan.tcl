# ----------------------------------------------------------------------------
# scan.tcl : scan flop swap and stitching by location
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# Every DFFHQN becomes the SDFH of the same drive and Vt, with SE on scan_en.
# The reset synchronizers' flops have an asynchronous reset, so they map to
# DFFASRHQN and stay out of the chains.
proc engine_scan_swap {} {
  global scan_flop_map
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} {
    error "no scan_en net"
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> flop vt]} continue
    if {![dict exists $scan_flop_map $flop]} {
      error "no scan flop for $master_name"
    }
    set scan_master [$db findMaster "[dict get $scan_flop_map $flop]_ASAP7_75t_$vt"]

    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set pins {}
    foreach pin {CLK D QN} {
      dict set pins $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    dict for {pin net} $pins {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "Scan swap: $swapped flops"
  return $swapped
}

# ----------------------------------------------------------------------------
# Clock of a flop
# ----------------------------------------------------------------------------
# Follows the clock pin's net back through clock gates and buffers to a port.
proc engine_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} continue
      set inst [$candidate getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# Core flops are ordered along a serpentine of 6 um columns from east to west
# and cut into equal segments. Chains 0 and 1 share the two segments nearest
# u_subtable3, whose scan outputs feed them. The APB flops form chain 7.
proc engine_serpentine {flops} {
  set keyed {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {int($x / 6000)}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along [$inst getName] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -decreasing -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

proc engine_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Removes the port net's present driver (a tie cell, or a buffer from the
# partition) so that the chain's own buffer can drive it.
proc engine_free_output {net} {
  set sole [expr {[llength [$net getITerms]] == 1}]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$sole && [regexp {^(TIELO|TIEHI|BUF)} $master]} {
      odb::dbInst_destroy $inst
    } else {
      $iterm disconnect
    }
  }
}

proc engine_scan_stitch {report} {
  global core_chains apb_chain chain_buffer
  set db    [ord::get_db]
  set block [ord::get_db_block]

  set core_flops {}
  set apb_flops  {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [engine_clock_root [$inst findITerm CLK]]
    switch -- $root {
      clk     { lappend core_flops $inst }
      pclk    { lappend apb_flops $inst }
      default { error "[$inst getName] has no clock port behind it ($root)" }
    }
  }

  set ordered [engine_serpentine $core_flops]
  set count [llength $ordered]
  set chains {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last  [expr {($chain + 1) * $count / $core_chains - 1}]
    dict set chains $chain [lrange $ordered $first $last]
  }
  # Both chains that u_subtable3 feeds start beside it: the two east-most
  # segments are dealt out flop by flop, so that each chain runs the whole
  # way west along them. Cut one after the other, chain 1 began about 700 um
  # from its source and missed setup by 72 ps with scan_en free (run E09).
  set pair [concat [dict get $chains 0] [dict get $chains 1]]
  set even {}
  set odd  {}
  foreach {a b} $pair {
    lappend even $a
    if {$b ne ""} { lappend odd $b }
  }
  dict set chains 0 $even
  dict set chains 1 $odd
  dict set chains $apb_chain [engine_serpentine $apb_flops]

  set east_part [$block findInst u_subtable3]
  set buffer_master [$db findMaster $chain_buffer]
  set handle [open $report w]
  puts $handle [format "%-6s %-5s %6s  %-40s %s" chain clock flops first last]

  dict for {chain flops} $chains {
    if {![llength $flops]} {
      error "scan chain $chain is empty"
    }

    # A chain never ends on a synchronizer's first stage
    set last_flop [lindex $flops end]
    if {[string match *sync.stage1* [$last_flop getName]]} {
      set flops [lreplace $flops end-1 end $last_flop [lindex $flops end-1]]
    }

    # Source: scan_in, or u_subtable3's scan_out for chains 0 and 1
    if {$chain < 2} {
      set part_pin [$east_part findITerm "scan_out\[$chain\]"]
      set port_net [engine_port_net $block "scan_out\[$chain\]"]
      set source [$part_pin getNet]
      if {$source eq "NULL" || $source eq $port_net} {
        $part_pin disconnect
        set source [odb::dbNet_create $block "u_subtable3_scan_out_$chain"]
        $part_pin connect $source
      }
    } else {
      set source [engine_port_net $block "scan_in\[$chain\]"]
    }

    set previous $source
    foreach inst $flops {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }

    # End: a buffer from the last flop drives scan_out
    set port_net [engine_port_net $block "scan_out\[$chain\]"]
    engine_free_output $port_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    set box [[lindex $flops end] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED

    set clock [expr {$chain == $apb_chain ? "pclk" : "clk"}]
    puts $handle [format "%-6d %-5s %6d  %-40s %s" $chain $clock [llength $flops] \
      [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    dict set chains $chain $flops
  }
  close $handle

  # Order of each chain, for the flush test
  set handle [open [file rootname $report].order w]
  dict for {chain flops} $chains {
    foreach inst $flops {
      puts $handle "$chain [$inst getName]"
    }
  }
  close $handle
}
