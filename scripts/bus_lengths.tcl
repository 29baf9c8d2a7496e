# ----------------------------------------------------------------------------
# bus_lengths.tcl : routed length of every net of both levels
# ----------------------------------------------------------------------------
# openroad -exit scripts/bus_lengths.tcl, with BUS_ENGINE_DB and
# BUS_SUBTABLE_DB naming the final databases and BUS_LENGTHS the table to
# write, one line per net: level, net, length in um or "unrouted", and the
# length on each layer.

proc stop {text} {
  puts "FAIL $text"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "input: $name is not set" }
  return $::env($name)
}

# Centre-line length of a net's routing in database units on each layer, or
# {} when the net has no wire. Patches (RECT) and vias add no length.
proc routed_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layers {}
  set layer ""
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {[llength $last]} {
        dict incr layers $layer [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
      }
      set last [list $x $y]
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                        $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last {}
    }
  }
  if {![dict size $layers]} { dict set layers $layer 0 }
  return $layers
}

# ----------------------------------------------------------------------------
# Both databases
# ----------------------------------------------------------------------------
set table [setting BUS_LENGTHS]
file mkdir [file dirname $table]
set handle [open $table.partial w]

foreach {variable level} {BUS_ENGINE_DB fse_engine BUS_SUBTABLE_DB fse_subtable} {
  set path [setting $variable]
  if {![file isfile $path] || [file size $path] == 0} { stop "input: no file $path" }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} { stop "input: $path: $message" }
  set chip [$db getChip]
  if {$chip eq "NULL"} { stop "input: $path holds no design" }
  set block [$chip getBlock]
  if {[$block getName] ne $level} { stop "input: $path holds [$block getName], not $level" }

  if {$level eq "fse_engine"} {
    foreach partition {u_subtable0 u_subtable1 u_subtable2 u_subtable3} {
      set instance [$block findInst $partition]
      if {$instance eq "NULL" || [[$instance getMaster] getName] ne "fse_subtable"} {
        stop "input: $path has no fse_subtable $partition"
      }
    }
  }

  # Names are written without the escapes that the database keeps on
  # brackets, as the timer prints them
  set scale [$block getDbUnitsPerMicron]
  set routed 0
  set unrouted 0
  puts $handle "source $level $path"
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set layers [routed_layers $net]
    set name [string map {\\ {}} [$net getName]]
    if {![dict size $layers]} {
      incr unrouted
      puts $handle "$level $name unrouted"
    } else {
      incr routed
      set length [expr {double([tcl::mathop::+ {*}[dict values $layers]]) / $scale}]
      set split [join [lmap {layer value} $layers { format %s:%.3f $layer [expr {double($value) / $scale}] }] ,]
      puts $handle [format "%s %s %.3f %s" $level $name $length $split]
    }
  }
  if {!$routed} { stop "routing: no routed net in $path" }
  puts "lengths $level: $routed routed nets, $unrouted without wire, from $path"
}

close $handle
file rename -force $table.partial $table
puts "lengths written to $table"
