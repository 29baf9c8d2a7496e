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
  puts "clock balance: [dict size $port_registers] registers on port paths, [llength $gates] clock gates"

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
      if {$target - $time <= $delay_step / 2.0} continue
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
}
