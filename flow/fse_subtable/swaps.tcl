# ----------------------------------------------------------------------------
# swaps.tcl : fse_subtable threshold-voltage swaps from a list
# ----------------------------------------------------------------------------
# eco.tcl writes each round's swaps as "instance master" lines; the stage
# after it applies them to the database as the router left it, since the
# kit's three flavours share one layout and no wire changes.
proc apply_swaps {file} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set swaps 0
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lassign [split [string trim $line] " "] name master_name
    set inst   [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "swaps: [file tail $file] names $name $master_name, which do not exist"
    }
    $inst swapMaster $master
    incr swaps
  }
  close $handle
  puts "swaps: $swaps swaps applied from [file tail $file]"
  return $swaps
}
