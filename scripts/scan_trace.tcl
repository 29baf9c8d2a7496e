# ----------------------------------------------------------------------------
# scan_trace.tcl : scan chains of a database, traced pin by pin
# ----------------------------------------------------------------------------
# A chain is followed from scan_in[k] through buffers and inverters to the
# next SI pin, a partition's scan_in pin or a scan_out port. The caller sets
# block to the database's block.

proc plain {name} { return [string map {\\ {}} $name] }

proc is_storage {master} { return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master] }
proc is_scan {master} { return [string match SDFH* $master] }

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Chain inputs reached from a net through buffers and inverters, as
# {kind object inversions}
proc chain_targets {net inversions visited} {
  upvar $visited seen
  if {$net eq "NULL" || [info exists seen($net)]} { return {} }
  set seen($net) 1
  set found {}
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[[0-9]+\]$} [$bterm getName]]} { lappend found [list port $bterm $inversions] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan [$master getName]] && $pin eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[$master isBlock] && [regexp {^scan_in\[[0-9]+\]$} $pin]} {
      lappend found [list segment $iterm $inversions]
    } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
      set out [output_iterm $inst]
      if {$out eq ""} continue
      set invert [string match INV* [$master getName]]
      lappend found {*}[chain_targets [$out getNet] [expr {$inversions + $invert}] seen]
    }
  }
  return $found
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set hops 0} {$hops < 100} {incr hops} {
    if {$net eq "NULL"} { return "?unconnected" }
    if {[info exists ::clock_cache($net)]} { return $::clock_cache($net) }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [set ::clock_cache($net) [$bterm getName]] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "?undriven [plain [$net getName]]" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set input A
    } elseif {[string match ICG* $master]} {
      set input CLK
    } else {
      return "?[plain [$inst getName]] ($master)"
    }
    set net [[$inst findITerm $input] getNet]
  }
  return "?too deep"
}

# One chain from scan_in[k]: {elements end parity problem}, where an element
# is {kind name clock} in shift order
proc trace_chain {chain} {
  global block
  set start [$block findBTerm "scan_in\[$chain\]"]
  if {$start eq "NULL"} { return [list {} "" 0 "no port scan_in\[$chain\]"] }
  set net [$start getNet]
  set elements {}
  set parity 0
  array set visited {}
  while 1 {
    set targets [chain_targets $net 0 visited]
    if {[llength $targets] != 1} {
      set where [expr {[llength $elements] ? [lindex $elements end 1] : "scan_in\[$chain\]"}]
      set problem [expr {[llength $targets] ? "fans out to [llength $targets] chain inputs after $where" : "breaks after $where"}]
      return [list $elements "" $parity $problem]
    }
    lassign [lindex $targets 0] kind object inversions
    set parity [expr {$parity + $inversions}]
    switch -- $kind {
      port {
        return [list $elements [$object getName] [expr {$parity % 2}] ""]
      }
      flop {
        set clock [clock_root [[$object findITerm CLK] getNet]]
        lappend elements [list flop [plain [$object getName]] $clock]
        set out [output_iterm $object]
        if {[[$out getMTerm] getName] eq "QN"} { incr parity }
        set net [$out getNet]
      }
      segment {
        set inst [$object getInst]
        regexp {\[([0-9]+)\]} [[$object getMTerm] getName] -> bit
        set clock [clock_root [[$inst findITerm clk] getNet]]
        lappend elements [list segment "[plain [$inst getName]]/$bit" $clock]
        set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
      }
    }
  }
}
