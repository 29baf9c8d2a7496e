# ----------------------------------------------------------------------------
# clock_balance.tcl : clock branches and sinks to the latest branch
# ----------------------------------------------------------------------------
# The builder balances each clock gate's subtree on its own, and a gated
# subtree, one level deeper, ends 15 to 37 ps after the free tree (run S11's
# tree with ICGx4). A setup path from a gated register to an early free one
# then lost 105 ps (run S11, first global route). Every branch is brought up
# to the latest one: buffers go in front of the gates of early branches, one
# a round, and then in front of the clock pins of every register or SRAM
# that still leads the target by more than half a buffer, one for each leaf
# net and round. The target is the latest branch before any buffer goes
# in. Taken afresh each round, it rose by a buffer a round with the
# branches that overshot it (run S11's tree, 259 to 367 ps). The port
# budgets count from the mean arrival, which then lies within half a buffer
# of the target, and sign-off holds each port register within 5% of the
# period of that mean.
#
# The tree stage balances on placement estimates and the route stage again
# on global routes, where the clock wires of run S10 came out 18 to 72 ps
# later than estimated, branch by branch.
#
# The bus registers, which capture the request and launch the own result
# lane, are left to a pass of their own, since a whole buffer step spread
# them over 38.6 ps at SS (run S20). Each leaf's bus registers get a leaf
# buffer of their own beside the leaf buffer, and its cell is chosen among
# buffer sizes and threshold voltages by measured arrival, so that every
# bus leaf lands within a few ps of the mean register arrival.
source [file join [file dirname [info script]] port_registers.tcl]

# Registers below a net, through clock buffers and inverters
proc clocked_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match CKINV* $master] || [string match INV* $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} { set found [concat $found [clocked_registers [$output getNet]]] }
    } elseif {[string match SDF* $master] || [string match DFF* $master]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

proc iterm_centre {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# Slow-corner arrivals in ps by register name, with the register
proc register_arrivals {} {
  set slow [lindex [dict keys $::env(FLOW_CORNERS)] 0]
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(SDF|DFF)} [$master getName]]} continue
    dict set arrivals [get_full_name [$pin instance]] [list [expr {[dict get $corners $slow] * 1e12}] $inst]
  }
  return $arrivals
}

# Bus registers: every request input and the own result lane
proc bus_registers {} {
  set lane_width 31
  set skip {clk scan_en}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match req_in_* $name]} continue
    if {[regexp {^rsp_out_lanes\[([0-9]+)\]$} $name -> bit] && $bit < $lane_width} continue
    lappend skip [string map {[ \\[ ] \\]} $name]
  }
  return [port_registers $skip]
}

proc mean_of {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }

# On global routes each round's buffers are routed before the next estimate.
# insert_buffer legalizes its buffer while a global route is open and
# crashed in the legalizer (SIGFPE in pointOffMacro) until the legalizer had
# run once in the session.
proc begin_edits {source} {
  if {$source eq "global_routing"} {
    detailed_placement
    global_route -start_incremental
  }
}
proc end_edits {source} {
  if {$source eq "global_routing"} {
    detailed_placement
    global_route -end_incremental -allow_congestion
  }
}

# Clock pin of a register or SRAM
proc clock_iterm {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} { set iterm [$inst findITerm clk] }
  return $iterm
}

# Bus leaves by leaf buffer: {buffer {register ...}}
proc bus_leaves {bus} {
  set leaves {}
  dict for {name entry} [register_arrivals] {
    if {![dict exists $bus $name]} continue
    set inst [lindex $entry 1]
    dict lappend leaves [[[[clock_iterm $inst] getNet] getFirstOutput] getInst] $inst
  }
  return $leaves
}

# Mean arrival and worst clock slew, in ps, of each bus leaf
proc bus_timing {leaves} {
  set arrivals [register_arrivals]
  set timing {}
  dict for {buffer insts} $leaves {
    set times {}
    set slew 0.0
    foreach inst $insts {
      set name [string map {\\ {}} [$inst getName]]
      lappend times [lindex [dict get $arrivals $name] 0]
      set slew [expr {max($slew, [get_property [get_pins $name/CLK] slew_max_rise])}]
    }
    dict set timing $buffer [list [mean_of $times] $slew]
  }
  return $timing
}

# Parasitics after edits. On global routes a net edited outside the
# resizer (swapMaster, odb connections) stays marked stale through a fresh
# estimate, and the next resizer command stopped on it (EST-0104); an
# estimate on placement clears the marks first.
proc estimate_after_edits {source} {
  if {$source eq "spef"} return
  if {$source eq "global_routing"} { estimate_parasitics -placement }
  estimate_parasitics -$source
}

# A buffer on the source net that takes the registers' clock pins onto a
# net of its own, at their centre
proc bus_buffer {source_net insts name} {
  global cts_buffers
  set block [ord::get_db_block]
  set iterms [lmap inst $insts { clock_iterm $inst }]
  lassign [iterm_centre $iterms] cx cy
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $cts_buffers 0]] $name]
  set net [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation $cx $cy
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Cell trials: the buffers take every cell in turn, and each keeps the one
# that brings its registers' mean arrival closest to the target, within the
# slew limit. The trials run outside a routing session on the routes as
# they are, and every buffer gets its own cell back.
proc cell_trials {source leaves target masters slew_limit} {
  set original [dict map {buffer insts} $leaves { $buffer getMaster }]
  set best {}
  foreach master $masters {
    foreach buffer [dict keys $leaves] { $buffer swapMaster $master }
    estimate_after_edits $source
    dict for {buffer entry} [bus_timing $leaves] {
      lassign $entry mean slew
      set error [expr {$mean - $target}]
      if {$slew > $slew_limit} continue
      if {![dict exists $best $buffer] || abs($error) < abs([lindex [dict get $best $buffer] 1])} {
        dict set best $buffer [list $master $error]
      }
    }
  }
  dict for {buffer master} $original {
    if {![dict exists $best $buffer]} { dict set best $buffer [list [lindex $masters end] 0.0] }
    $buffer swapMaster $master
  }
  estimate_after_edits $source
  return $best
}

# The source is the estimate_parasitics source: placement or global_routing
proc balance_clock {source} {
  global cts_buffers gate_delay
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set delay_master [lindex $cts_buffers 0]
  set delay_step [dict get $gate_delay [expr {$source eq "placement" ? "step" : "route_step"}]]
  set rounds [dict get $gate_delay rounds]
  set prefix [expr {$source eq "placement" ? "clkbuf" : "clkbuf_route"}]

  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
  }
  set gate_of {}
  foreach gate $gates {
    foreach name [clocked_registers [[$gate findITerm GCLK] getNet]] {
      dict set gate_of [string map {\\ {}} $name] [$gate getName]
    }
  }
  set port_registers [port_registers]

  set bus [bus_registers]
  puts "clock balance: [dict size $port_registers] registers on port paths, [dict size $bus] on buses,\
    [llength $gates] clock gates"

  # Gated branches
  estimate_parasitics -$source
  set inserted 0
  for {set round 0} {$round < $rounds} {incr round} {
    set sums {}
    dict for {name entry} [register_arrivals] {
      set time [lindex $entry 0]
      dict lappend sums [expr {[dict exists $gate_of $name] ? [dict get $gate_of $name] : "free"}] $time
      if {[dict exists $port_registers $name]} { dict lappend sums ports $time }
    }
    set means [dict map {branch values} $sums { mean_of $values }]
    if {!$round} { set target [tcl::mathfunc::max {*}[dict values $means]] }
    puts [format "clock balance: %s round %d, free tree %.1f ps, port registers %.1f ps, latest branch %.1f ps" \
      $source $round [dict get $means free] [dict get $means ports] [tcl::mathfunc::max {*}[dict values $means]]]
    set behind {}
    foreach gate $gates {
      set name [$gate getName]
      if {![dict exists $means $name]} continue
      set shortfall [expr {$target - [dict get $means $name]}]
      puts [format "clock balance: %s round %d, %s %.1f ps ahead" $source $round $name $shortfall]
      if {$shortfall > $delay_step / 2.0} { lappend behind $gate }
    }
    if {![llength $behind]} break
    begin_edits $source
    foreach gate $behind {
      set clock_pin [$gate findITerm CLK]
      lassign [$clock_pin getAvgXY] found x y
      insert_buffer -buffer_cell $delay_master -load_pins [get_pins [$gate getName]/CLK] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 1.0}]] \
        -buffer_name "${prefix}_gate_$inserted"
      [$clock_pin getNet] setSigType CLOCK
      incr inserted
    }
    end_edits $source
    estimate_parasitics -$source
  }
  puts [format "clock balance: %s, %d buffers ahead of clock gates, target %.1f ps" $source $inserted $target]

  # Registers and SRAMs
  set leaf_buffers 0
  for {set round 0} {$round < $rounds} {incr round} {
    set arrivals [register_arrivals]
    set early {}
    dict for {name entry} $arrivals {
      lassign $entry time inst
      if {$target - $time <= $delay_step / 2.0 || [dict exists $bus $name]} continue
      dict lappend early [[clock_iterm $inst] getNet] $inst
    }
    set times [lmap entry [dict values $arrivals] { lindex $entry 0 }]
    puts [format "clock balance: %s round %d, mean %.1f ps, %.1f to %.1f ps, %d leaves with early sinks" \
      $source $round [mean_of $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [dict size $early]]
    if {![dict size $early]} break
    begin_edits $source
    dict for {net insts} $early {
      set pins {}
      set iterms {}
      foreach inst $insts {
        set iterm [clock_iterm $inst]
        lappend pins [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
        lappend iterms $iterm
      }
      lassign [iterm_centre $iterms] cx cy
      insert_buffer -buffer_cell $delay_master -load_pins $pins \
        -location [list [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]] \
        -buffer_name "${prefix}_leaf_$leaf_buffers"
      [[clock_iterm [lindex $insts 0]] getNet] setSigType CLOCK
      incr leaf_buffers
    }
    end_edits $source
    estimate_parasitics -$source
  }
  puts "clock balance: $source, $leaf_buffers buffers ahead of leaf sinks"

  # Bus registers
  # A bus leaf may stand this far from the mean register arrival, which
  # leaves 6 ps of the 12 ps window to the spread inside a leaf (up to
  # 6.7 ps at SS on global routes, run S20's tree). A pad or a move up the
  # tree shifts a leaf by 10 ps or more, so it is taken only beyond
  # pad_limit, and the next round chooses the cells again. The clock slew
  # stays under 80 ps at SS: the slowest leaf of run S20's tree had 81.4 ps
  # at SS on global routes and 52.6 ps at TT in the sign-off, against 60 ps.
  set tolerance 3.0
  set pad_limit 5.0
  set slew_limit 80.0
  set masters {}
  foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8 BUFx12} {
    foreach vt {R L SL} { lappend masters [[ord::get_db] findMaster ${size}_ASAP7_75t_$vt] }
  }
  set default_master [[ord::get_db] findMaster $delay_master]

  # Own leaf buffers
  # The bus registers of a shared leaf move to a buffer on the leaf buffer's
  # input net, placed at their centre.
  set created 0
  begin_edits $source
  dict for {leaf insts} [bus_leaves $bus] {
    set net [[clock_iterm [lindex $insts 0]] getNet]
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    set buffered [string match BUF* [[$leaf getMaster] getName]]
    if {$loads == [llength $insts] && $buffered} continue

    bus_buffer [expr {$buffered ? [[$leaf findITerm A] getNet] : $net}] $insts "${prefix}_bus_$created"
    incr created
  }
  end_edits $source
  puts "clock balance: $source, $created bus leaf buffers"

  # Cells by measured arrival
  # Every bus leaf off target tries each cell. A leaf fed by a buffer of its
  # own, such as a padded one, then tries each cell for that buffer too if
  # it is still off. One that stays early gets a pad on its registers' pins,
  # and one that stays late moves up a level of the tree, each at most once
  # a stage.
  set pads 0
  set moved {}
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_after_edits $source
    set target [mean_of [lmap entry [dict values [register_arrivals]] { lindex $entry 0 }]]
    set leaves [bus_leaves $bus]
    set off {}
    set means {}
    dict for {leaf entry} [bus_timing $leaves] {
      set mean [lindex $entry 0]
      lappend means $mean
      if {abs($mean - $target) > $tolerance} { dict set off $leaf [dict get $leaves $leaf] }
    }
    puts [format "clock balance: %s bus round %d, target %.1f ps, leaves %.1f to %.1f ps, %d off target" \
      $source $round $target [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] [dict size $off]]
    if {![dict size $off]} break

    set best [cell_trials $source $off $target $masters $slew_limit]
    set original [dict map {leaf insts} $off { $leaf getMaster }]
    set feeds {}
    dict for {leaf insts} $off {
      if {abs([lindex [dict get $best $leaf] 1]) <= $tolerance} continue
      set input [[$leaf findITerm A] getNet]
      set feed [$input getFirstOutput]
      if {$feed eq "NULL" || ![string match BUF* [[[$feed getInst] getMaster] getName]]} continue
      set loads 0
      foreach iterm [$input getITerms] { if {[$iterm isInputSignal]} { incr loads } }
      if {$loads == 1} { dict set feeds [$feed getInst] $leaf }
    }
    set feed_best {}
    if {[dict size $feeds]} {
      dict for {feed leaf} $feeds { $leaf swapMaster [lindex [dict get $best $leaf] 0] }
      set feed_best [cell_trials $source [dict map {feed leaf} $feeds { dict get $off $leaf }] $target $masters $slew_limit]
      dict for {feed leaf} $feeds { $leaf swapMaster [dict get $original $leaf] }
    }

    set changes 0
    begin_edits $source
    dict for {leaf insts} $off {
      lassign [dict get $best $leaf] master error
      if {$master ne [dict get $original $leaf]} { incr changes }
      $leaf swapMaster $master
      puts [format "clock balance: %s bus round %d, %s %s %+.1f ps" $source $round [$leaf getName] [$master getName] $error]
    }
    dict for {feed leaf} $feeds {
      lassign [dict get $feed_best $feed] master error
      if {$master ne [$feed getMaster]} { incr changes }
      $feed swapMaster $master
      dict set best $leaf [list [lindex [dict get $best $leaf] 0] $error]
      puts [format "clock balance: %s bus round %d, %s %s %+.1f ps" $source $round [$feed getName] [$master getName] $error]
    }

    # A padded leaf drives the pad alone, with the default cell
    dict for {leaf insts} $off {
      set error [lindex [dict get $best $leaf] 1]
      if {[dict exists $moved $leaf]} continue
      if {$error < -$pad_limit} {
        $leaf swapMaster $default_master
        set pad [bus_buffer [[$leaf findITerm Y] getNet] $insts "${prefix}_bus_pad_$pads"]
        dict set moved $leaf 1
        dict set moved $pad 1
        incr pads
        incr changes
      } elseif {$error > $pad_limit} {
        set upper [[[$leaf findITerm A] getNet] getFirstOutput]
        if {$upper eq "NULL" || ![string match BUF* [[[$upper getInst] getMaster] getName]]} continue
        set input [$leaf findITerm A]
        $input disconnect
        $input connect [[[$upper getInst] findITerm A] getNet]
        dict set moved $leaf 1
        incr changes
      }
    }
    end_edits $source
    if {!$changes} break
  }
  estimate_after_edits $source
  puts "clock balance: $source, $pads pads on bus leaves"
}

# ----------------------------------------------------------------------------
# Clock slew repair
# ----------------------------------------------------------------------------
# Each buffer that drives a clock net with a load over the limit at SS takes
# the cell that meets it with the least change of arrival at its loads. The
# tree's largest buffer in place of a BUFx3 (max_length3902 of run S21b, an
# inserted repeater above two bus leaves) made those leaves 17 ps early.
proc clock_loads_timing {loads} {
  set worst 0.0
  foreach load $loads { set worst [expr {max($worst, [get_property $load slew_max])}] }
  return [list $worst [get_property [lindex $loads 0] arrival_max_rise]]
}

proc repair_clock_slew {limit label} {
  global cts_buffers
  set db [ord::get_db]
  set cells {}
  foreach size {BUFx4 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f} {
    foreach vt {R L SL} {
      set master [$db findMaster ${size}_ASAP7_75t_$vt]
      if {$master ne "NULL"} { lappend cells $master }
    }
  }
  set resized 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [get_pins -quiet "[string map {\\ {}} [$inst getName]]/[[$driver getMTerm] getName]"]
    if {[llength $output] != 1} { error "$label: no timing pin for the clock driver [$inst getName]" }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"]
    if {![llength $loads]} continue
    lassign [clock_loads_timing $loads] worst arrival
    if {$worst <= $limit} continue

    set original [$inst getMaster]
    set best ""
    foreach master $cells {
      $inst swapMaster $master
      lassign [clock_loads_timing $loads] slew time
      if {$slew > $limit} continue
      set shift [expr {abs($time - $arrival)}]
      if {$best eq "" || $shift < [lindex $best 1]} { set best [list $master $shift] }
    }
    set chosen [expr {$best eq "" ? [$db findMaster [lindex $cts_buffers end]] : [lindex $best 0]}]
    $inst swapMaster $chosen
    lassign [clock_loads_timing $loads] slew time
    puts [format "%s: %s (%s) drives %s at %.1f ps at SS, takes %s: %.1f ps, arrival %+.1f ps" $label \
      [$inst getName] [$original getName] [$net getName] $worst [$chosen getName] $slew [expr {$time - $arrival}]]
    incr resized
  }
  puts "$label: $resized clock buffers resized for slew"
  return $resized
}

# ----------------------------------------------------------------------------
# Bus leaf trim
# ----------------------------------------------------------------------------
# Each bus leaf more than 3 ps from the mean register arrival tries the bus
# pass's cells. No pad is added: a pad's new nets have no parasitics until
# they are routed, and one on the result lane's leaf came out 16 ps earlier
# than estimated on the routed extraction.
proc trim_bus_leaves {source label} {
  set db [ord::get_db]
  set bus [bus_registers]
  set masters {}
  foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8 BUFx12} {
    foreach vt {R L SL} { lappend masters [$db findMaster ${size}_ASAP7_75t_$vt] }
  }
  for {set round 0} {$round < 3} {incr round} {
    estimate_after_edits $source
    set target [mean_of [lmap entry [dict values [register_arrivals]] { lindex $entry 0 }]]
    set leaves [bus_leaves $bus]
    set off {}
    set means {}
    dict for {leaf entry} [bus_timing $leaves] {
      set mean [lindex $entry 0]
      lappend means $mean
      puts [format "%s: bus trim round %d, %s (%s) %d registers %.1f ps" $label $round [$leaf getName] \
        [[$leaf getMaster] getName] [llength [dict get $leaves $leaf]] $mean]
      if {abs($mean - $target) > 3.0} { dict set off $leaf [dict get $leaves $leaf] }
    }
    puts [format "%s: bus trim round %d, %d bus registers, target %.1f ps, leaves %.1f to %.1f ps, %d off" \
      $label $round [dict size $bus] $target [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] [dict size $off]]
    if {![dict size $off]} break

    set best [cell_trials $source $off $target $masters 80.0]
    set changes 0
    begin_edits $source
    dict for {leaf insts} $off {
      lassign [dict get $best $leaf] master error
      if {$master ne [$leaf getMaster]} { incr changes }
      $leaf swapMaster $master
      puts [format "%s: bus trim round %d, %s %s %+.1f ps" $label $round [$leaf getName] [$master getName] $error]
    }
    end_edits $source
    if {!$changes} break
  }
  estimate_after_edits $source
}
