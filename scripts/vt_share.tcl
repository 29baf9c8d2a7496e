# ----------------------------------------------------------------------------
# vt_share.tcl : SLVT share of one level's standard cells
# ----------------------------------------------------------------------------
# openroad -exit scripts/vt_share.tcl, with CHECK_INPUT naming a database
# (.odb) or a mapped netlist (.v).

set limit 25.0
set failures 0

proc rule {name passed detail} {
  global failures
  puts [format "%-4s %-20s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} { incr failures }
}

proc finish {} {
  global failures input
  puts "vt_share $input: [expr {$failures ? "FAIL" : "PASS"}]"
  exit [expr {$failures ? 1 : 0}]
}

set input [expr {[info exists ::env(CHECK_INPUT)] ? $::env(CHECK_INPUT) : ""}]
if {$input eq "" || ![file isfile $input]} {
  rule input 0 "no file: set CHECK_INPUT to a database or netlist"
  finish
}

# Masters of the level's own instances
set masters {}
if {[file extension $input] eq ".odb"} {
  read_db $input
  set design [[ord::get_db_block] getName]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    lappend masters [list [$master getName] [$master isBlock]]
  }
} else {
  set handle [open $input]
  set text [read $handle]
  close $handle
  set modules [regexp -all -inline {\mmodule\s+(\w+)} $text]
  if {[llength $modules] != 2} {
    rule input 0 "[expr {[llength $modules] / 2}] modules in the netlist, one expected"
    finish
  }
  set design [lindex $modules 1]
  set statements [regexp -all -inline -line {^\s*(\w+)\s+(\\\S+|\w+)\s*\(} $text]
  foreach {- cell -} $statements {
    if {$cell in {module input output inout wire assign}} continue
    lappend masters [list $cell [expr {![string match *_ASAP7_75t_* $cell]}]]
  }
}

# ----------------------------------------------------------------------------
# Census
# ----------------------------------------------------------------------------
# Fill, taps and decap are left out, and macros and partitions are counted
# apart. A standard cell of no known threshold voltage fails the check.
array set count {R 0 L 0 SL 0}
set left_out 0
set blocks 0
set strange {}
foreach entry $masters {
  lassign $entry name is_block
  if {$is_block} { incr blocks; continue }
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $name]} { incr left_out; continue }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    incr count($vt)
  } else {
    lappend strange $name
  }
}

set cells [expr {$count(R) + $count(L) + $count(SL)}]
puts "vt_share $input: $design"
rule census [expr {$cells > 0 && ![llength $strange]}] \
  [expr {[llength $strange] ? "[llength $strange] cells of no known threshold voltage: [lrange [lsort -unique $strange] 0 4]" :
         "$cells standard cells: RVT $count(R), LVT $count(L), SLVT $count(SL); $left_out fill, tap and decap and $blocks macros left out"}]

set share [expr {$cells ? 100.0 * $count(SL) / $cells : 0.0}]
rule "slvt share" [expr {$cells > 0 && $share <= $limit}] [format "%.1f%% (at most %.0f%%)" $share $limit]

finish
