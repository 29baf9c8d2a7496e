# ----------------------------------------------------------------------------
# port_registers.tcl : registers on the block's port paths
# ----------------------------------------------------------------------------
# A register is on a port path when an input other than the clock and the
# scan enable (held at 0 in the func mode) reaches one of its input pins
# other than the clock pin, or its output reaches an output port, through
# combinational cells only. Sign-off's port-register skew counts the same
# registers: 190 on run S08, the scan chains' heads and tails and the reset
# synchronizer among them. Names are returned without escapes.
proc is_register {master} {
  return [expr {[string match SDF* $master] || [string match DFF* $master]}]
}
proc is_stop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [is_register [$master getName]] || [string match ICG* [$master getName]]}]
}
proc port_registers {{skip {clk scan_en}}} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set skipped 0
    foreach pattern $skip { if {[string match $pattern $name]} { set skipped 1 } }
    if {$skipped || [$bterm getNet] eq "NULL"} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list [$bterm getNet]]
    set seen [dict create [[$bterm getNet] getName] 1]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$forward} {
          if {![$iterm isInputSignal]} continue
          if {[is_register $master]} {
            if {[[$iterm getMTerm] getName] ne "CLK"} { dict set found [string map {\\ {}} [$inst getName]] 1 }
            continue
          }
          if {[is_stop $inst]} continue
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL" && ![dict exists $seen [[$other getNet] getName]]} {
              dict set seen [[$other getNet] getName] 1
              lappend queue [$other getNet]
            }
          }
        } else {
          if {![$iterm isOutputSignal]} continue
          if {[is_register $master]} { dict set found [string map {\\ {}} [$inst getName]] 1; continue }
          if {[is_stop $inst]} continue
          foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL" && ![dict exists $seen [[$other getNet] getName]]} {
              dict set seen [[$other getNet] getName] 1
              lappend queue [$other getNet]
            }
          }
        }
      }
    }
  }
  return $found
}
